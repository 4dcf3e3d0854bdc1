# MODEL CHECKING
# make model runs outside CI and needs the rumur package:
#   apt-get update && apt-get install -y rumur

MODEL_SOURCE  := model/murphi
MODEL_BUILD   := build/model
MODEL_THREADS := 2
MODEL_LIMIT   := 300

# Each check is a model with an edit of its constants, run to a pass.
MODEL_CHECKS := bank_frame bank_lanes register_port

bank_frame_model := bank_frame
bank_frame_edit  :=

bank_lanes_model := bank_frame
bank_lanes_edit  := s/^\(  NUM_BANKS *:\) 2;/\1 1;/;s/^\(  LANES *:\) 1;/\1 2;/;s/^\(  COUNT_MAX *:\) 3;/\1 1;/;s/^\(  CHOICE_BITS *:\) 2;/\1 3;/

register_port_model := register_port
register_port_edit  :=

# Each faulty variant must fail with its message.
MODEL_FAULTS := forward_on_address ack_ungated words_reset no_ack_low_wait short_port_reset

forward_on_address_model   := bank_frame
forward_on_address_edit    := s/^\(  FAULTY_FORWARD *:\) false;/\1 true;/
forward_on_address_message := memory matches the reference at every frame end

ack_ungated_model   := register_port
ack_ungated_edit    := s/^\(  ACK_UNGATED *:\) false;/\1 true;/
ack_ungated_message := no acknowledge under either reset

words_reset_model   := register_port
words_reset_edit    := s/^\(  WORDS_RESET *:\) false;/\1 true;/
words_reset_message := held words change while a request is in flight

no_ack_low_wait_model   := register_port
no_ack_low_wait_edit    := s/^\(  NO_ACK_LOW_WAIT *:\) false;/\1 true;/
no_ack_low_wait_message := held words change while a request is in flight

short_port_reset_model   := register_port
short_port_reset_edit    := s/^\(  PORT_RESET_[A-Z]* *:\) 2;/\1 1;/
short_port_reset_message := held words change while a request is in flight

.PHONY: model model-tool $(addprefix model-,$(MODEL_CHECKS)) $(addprefix model-fault-,$(MODEL_FAULTS))

model: $(addprefix model-,$(MODEL_CHECKS)) $(addprefix model-fault-,$(MODEL_FAULTS))
	@echo "model: $(words $(MODEL_CHECKS)) checks passed, $(words $(MODEL_FAULTS)) faulty variants caught"

model-tool:
	@command -v rumur > /dev/null || { echo "model: rumur is not installed"; exit 1; }
	@mkdir -p $(MODEL_BUILD)

# $(1) is the check or variant
define model_compile
	sed '$($(1)_edit)' $(MODEL_SOURCE)/$($(1)_model).m > $(MODEL_BUILD)/$(1).m
	rumur --quiet --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	cc -O2 -mcx16 -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
endef

$(addprefix model-,$(MODEL_CHECKS)): model-%: model-tool
	$(call model_compile,$*)
	@! test -n '$($*_edit)' || ! cmp -s $(MODEL_SOURCE)/$($*_model).m $(MODEL_BUILD)/$*.m \
	|| { echo "$*: the edit changed nothing"; exit 1; }
	@status=0; start=$$(date +%s); \
	timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	echo "$*: exit $$status after $$(( $$(date +%s) - start )) s, $$(grep 'states,' $(MODEL_BUILD)/$*.log)"; \
	test $$status -eq 0 && grep -q 'No error found' $(MODEL_BUILD)/$*.log \
	|| { echo "$*: FAILED, see $(MODEL_BUILD)/$*.log"; exit 1; }

$(addprefix model-fault-,$(MODEL_FAULTS)): model-fault-%: model-tool
	$(call model_compile,$*)
	@! cmp -s $(MODEL_SOURCE)/$($*_model).m $(MODEL_BUILD)/$*.m \
	|| { echo "$*: the edit changed nothing"; exit 1; }
	@status=0; \
	timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	echo "$*: exit $$status, $$(grep 'states,' $(MODEL_BUILD)/$*.log)"; \
	test $$status -eq 1 && grep -qF '$($*_message)' $(MODEL_BUILD)/$*.log \
	|| { echo "$*: NOT CAUGHT as expected, see $(MODEL_BUILD)/$*.log"; exit 1; }
