# EQUIVALENCE
# The last netlist of the CI flow, scan-stitched and placed, is proved against the
# RTL in functional mode. The checker refuses paths through a symbolic link and
# inputs in its own folder, so it runs in the real folder with the inputs below it.
EQUIVALENCE_STAGE ?= 6_scan_chains
EQUIVALENCE_DIR := $(BUILD)/equivalence
EQUIVALENCE_INPUTS := $(EQUIVALENCE_DIR)/inputs
EQUIVALENCE_SCAN_OUTPUTS := scan_out
EQUIVALENCE_WALL_S ?= 1200
EQUIVALENCE_THREADS ?= $(THREADS)

.PHONY: equivalence

equivalence: $(EQUIVALENCE_DIR)/eqcheck.done

# REFERENCE
$(EQUIVALENCE_INPUTS)/reference.v: $(RTL_FILES) $(SLOW_LIBS) tools/equivalence.mk
	@mkdir -p $(@D)
	gatesyn ref --top $(DESIGN) $(addprefix --lib ,$(SLOW_LIBS)) $(addprefix --blackbox ,$(MACRO_CELLS)) \
	  --remove-port $(EQUIVALENCE_SCAN_OUTPUTS) --findings $(@D)/reference.findings -o $@ $(RTL_FILES)

# NETLIST
$(EQUIVALENCE_INPUTS)/netlist.v: $(BUILD)/$(EQUIVALENCE_STAGE).odb tools/equivalence_netlist.tcl tools/equivalence.mk
	@mkdir -p $(@D)
	EQUIVALENCE_DB=$< EQUIVALENCE_NETLIST=$@ EQUIVALENCE_SCAN_OUTPUTS='$(EQUIVALENCE_SCAN_OUTPUTS)*' \
	  $(layout) tools/equivalence_netlist.tcl

$(EQUIVALENCE_INPUTS)/stages.copied: $(BUILD)/1_synth.v
	@mkdir -p $(@D)
	rm -rf $(@D)/stages
	cp -r $(SYNTH_STAGES) $(@D)/stages
	touch $@

# JOB
# The job lets an x of the reference take any value. The only x that the reference
# findings list is the readout FIFO read past its six entries, at read pointer
# values that the reset never lets it reach.
$(EQUIVALENCE_DIR)/job.yaml: tools/equivalence_job.yaml tools/equivalence.mk
	@mkdir -p $(@D)
	sed -e 's|@TOP@|$(DESIGN)|' -e "s|@LIBERTY@|$$(realpath $(SLOW_LIBS) | sed "s/.*/'&'/" | paste -sd,)|" \
	  -e 's|@THREADS@|$(EQUIVALENCE_THREADS)|' -e 's|@WALL@|$(EQUIVALENCE_WALL_S)|' $< > $@

# PROOF
# Only exit 0 is a proof. Exit 1 is a difference and 2 no answer, and every other
# code means that a design, the job or the tool was refused.
$(EQUIVALENCE_DIR)/eqcheck.done: $(EQUIVALENCE_DIR)/job.yaml $(EQUIVALENCE_INPUTS)/reference.v \
                                 $(EQUIVALENCE_INPUTS)/netlist.v $(EQUIVALENCE_INPUTS)/stages.copied
	@rm -f $@
	@mkdir -p $(LOGS)
	@echo "eqcheck --config job.yaml in $(EQUIVALENCE_DIR)"
	@cd "$$(realpath $(EQUIVALENCE_DIR))" && start=$$(date +%s) && status=0 && \
	  { eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$$?; } && \
	  tail -n 40 eqcheck.out && \
	  echo "equivalence exit $$status, $$(( $$(date +%s) - start )) s" | tee -a "$$(realpath $(CURDIR)/$(LOGS))/times.txt" && \
	  test $$status -eq 0
	@touch $@
