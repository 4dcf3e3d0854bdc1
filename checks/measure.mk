# SETTINGS
MEASURE_DIR := $(POWER_DIR)
REG_CLK_PERIOD_NS := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][1]["period_ns"])')

.PHONY: load-ratios

# REGISTER LOAD RATIOS
# The register groups are the synthesized netlist's flops by name. The monitor samples every group at the falling
# edge of its clock, in the same workload run as the macro access counter, so the whole window and the busiest span
# come from the counter as make macro-power finds them. LOAD_PEAK_NS="FROM TO" takes another span, such as the
# sign-off's.
LOAD_NETLIST ?= $(BUILD)/1_synth.v
LOAD_PEAK_NS ?=
LOAD_MONITOR := $(MEASURE_DIR)/load_monitor.sv
LOAD_GROUPS := $(MEASURE_DIR)/load_groups.tsv
LOAD_LOG := $(MEASURE_DIR)/workload_loads.log
LOAD_SPAN := $(MEASURE_DIR)/load_span.log
WHOLE_WINDOW_CONFIG := $(MEASURE_DIR)/whole_window.toml

$(LOAD_MONITOR) $(LOAD_GROUPS) &: $(LOAD_NETLIST) scripts/load_ratios.py scripts/netlist.py
	@mkdir -p $(@D)
	python3 scripts/load_ratios.py monitor --netlist $(LOAD_NETLIST) --liberty $(TYP_LIBS) \
	  --monitor $(LOAD_MONITOR) --groups $(LOAD_GROUPS)

$(LOAD_LOG): $(RTL_FILES) $(BENCH_FILES) checks/macro_accesses.sv $(LOAD_MONITOR)
	@mkdir -p $(@D)
	$(call two_state,density_engine_tb,$(KIT_MODELS) $(RTL_FILES) $(BENCH_FILES) checks/macro_accesses.sv \
	  $(LOAD_MONITOR),$(POWER_WORKLOAD) +period_ns=$(CLK_PERIOD_NS)) > $@.new 2>&1 || (tail -n 5 $@.new; exit 1)
	@mv $@.new $@

$(WHOLE_WINDOW_CONFIG): $(SIGNOFF_CONFIG) scripts/power_config.py
	@mkdir -p $(@D)
	python3 scripts/power_config.py --config $(SIGNOFF_CONFIG) --out $@ --from-ns workload_start_ns \
	  --to-ns workload_end_ns

$(LOAD_SPAN): $(LOAD_LOG) $(WHOLE_WINDOW_CONFIG) scripts/macro_power.py
	python3 scripts/macro_power.py --liberty $(MACRO_TYP_LIBS) --config $(WHOLE_WINDOW_CONFIG) \
	  --period-ns $(CLK_PERIOD_NS) --log $(LOAD_LOG) > $@.new || (cat $@.new; exit 1)
	@mv $@.new $@

load-ratios: $(LOAD_GROUPS) $(LOAD_LOG) $(LOAD_SPAN)
	python3 scripts/load_ratios.py table --groups $(LOAD_GROUPS) --log $(LOAD_LOG) \
	  --span-log $(LOAD_SPAN) $(if $(strip $(LOAD_PEAK_NS)),--peak-ns $(LOAD_PEAK_NS)) \
	  --period-ns $(CLK_PERIOD_NS) --reg-period-ns $(REG_CLK_PERIOD_NS) \
	  --table $(MEASURE_DIR)/load_ratios.tsv --summed $(MEASURE_DIR)/load_ratios_banks.tsv
