# MUTANT TRACES
# A sign-off mutant of the base is a patch under tests/mutants/ that make applies to a copy of the RTL in the build
# folder. Every bench entry of the design description runs as the sign-off runs it, twice without a mutant and once
# with each, with checks/output_trace.sv bound into the design and into every SRAM macro. Each mutant's traces are
# compared with the unmutated ones cycle by cycle, and the two unmutated runs of an entry must agree.
MUTANT_TRACE_DIR := $(BUILD)/mutant_trace
MUTANT_TRACE_JOBS ?= 3
MUTANT_TRACE_MUTANTS ?= 7 11
MUTANT_TRACE_CASE ?= caught_0
MUTANT_TRACE_CASE_ENTRY ?= test=throughput,seed=1

include tools/mutant_trace_tools.mk

# BENCH ENTRIES
# An entry is named as the sign-off names its run (test=throughput,seed=1) and built under its number.
trace_entries := $(shell python3 -c 'import json, sys; \
  print(" ".join(",".join(word.lstrip("+") for word in entry.split()) \
  for entry in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(DESIGN_DESCRIPTION))
trace_runs := $(shell seq $(words $(trace_entries)))
trace_variants := original again $(MUTANT_TRACE_MUTANTS) $(MUTANT_TRACE_CASE)
trace_case_run := $(shell printf '%s\n' $(trace_entries) | grep -nxF '$(MUTANT_TRACE_CASE_ENTRY)' | cut -d : -f 1)

ifneq ($(filter mutant-trace%,$(MAKECMDGOALS)),)
ifneq ($(filter-out rtl/%,$(RTL_FILES)),)
$(error the mutant traces take every RTL file from rtl/, not $(filter-out rtl/%,$(RTL_FILES)))
endif
endif

# PATCHED COPIES
# A patch that does not apply exactly, without fuzz, stops the run.
$(MUTANT_TRACE_DIR)/source/%/applied: tests/mutants/%.patch $(RTL_FILES)
	@rm -rf $(@D) && mkdir -p $(@D) && cp --parents $(RTL_FILES) $(@D)/
	@patch -d $(@D) -p1 -F0 -s --no-backup-if-mismatch < $< || { echo "mutant-trace: $< does not apply"; exit 1; }
	@touch $@

trace_rtl = $(if $(filter original again,$(1)),$(RTL_FILES),$(addprefix $(MUTANT_TRACE_DIR)/source/$(1)/,$(RTL_FILES)))
trace_rtl_inputs = $(if $(filter original again,$(1)),$(RTL_FILES),$(MUTANT_TRACE_DIR)/source/$(1)/applied)

# ELABORATED DESIGNS
$(MUTANT_TRACE_DIR)/elaborated/original.sv: $(RTL_FILES) tools/mutant_trace_tools.mk
	@mkdir -p $(@D)
	@$(call elaborate,$(DESIGN_TOP),$@,$(RTL_FILES)) > $(@D)/original.log 2>&1 || \
	  { tail -n 5 $(@D)/original.log; exit 1; }

$(MUTANT_TRACE_DIR)/elaborated/%.sv: $(MUTANT_TRACE_DIR)/source/%/applied tools/mutant_trace_tools.mk
	@mkdir -p $(@D)
	@$(call elaborate,$(DESIGN_TOP),$@,$(call trace_rtl,$*)) > $(@D)/$*.log 2>&1 || { tail -n 5 $(@D)/$*.log; exit 1; }

# The places where a mutant's elaborated design differs from the original, read from the line numbers of diff's
# hunks. A place is the instance path of the changed module, down to the instance whose connection changed where
# the line lies in one. A module with more or fewer than one instance has no single path, and is named with its
# count. The count of SRAM macro instances is printed too.
elaborated_places = BEGIN { top = "$(DESIGN_TOP)"; split("$(MACRO_CELLS)", macro_list, " ") } \
  { part = FILENAME == ARGV[1] ? 1 : FILENAME == ARGV[2] ? 2 : 3 } \
  part == 1 && /^[0-9]/ { \
    split($$0, range, /[acd]/); operation = substr($$0, length(range[1]) + 1, 1); \
    if (operation != "a") mark("old", range[1]); if (operation != "d") mark("new", range[2]); next } \
  part == 1 { next } \
  /^module / { module = $$2; sub(/\(.*/, "", module); child = ""; next } \
  /^  [A-Za-z_][A-Za-z0-9_]* [^ ]+ +\($$/ { \
    child = $$2; sub(/^\\/, "", child); \
    if (part == 3) { instances[$$1, module]++; name[$$1] = child; parent[$$1] = module } } \
  (part == 2 && (("old", FNR) in changed)) || (part == 3 && (("new", FNR) in changed)) { \
    places[module, child] = 1 } \
  /^  \);/ { child = "" } \
  END { \
    for (key in places) { \
      split(key, place, SUBSEP); path = path_of(place[1]); \
      if (place[2] != "") path = path (path == "" ? "" : path ~ / / ? ", at " : ".") place[2]; \
      print "change " path } \
    total = 0; for (i in macro_list) total += count_of(macro_list[i]); print "macros " total } \
  function mark(side, text,   bounds, line) { \
    split(text, bounds, ","); if (!(2 in bounds)) bounds[2] = bounds[1]; \
    for (line = bounds[1] + 0; line <= bounds[2] + 0; line++) changed[side, line] = 1 } \
  function count_of(type,   key, pair, total) { \
    if (type == top) return 1; total = 0; \
    for (key in instances) { split(key, pair, SUBSEP); \
      if (pair[1] == type) total += instances[key] * count_of(pair[2]) } \
    return total } \
  function path_of(type,   above) { \
    if (type == top) return ""; \
    if (count_of(type) != 1) return type " in " count_of(type) " instances"; \
    above = path_of(parent[type]); return (above == "" ? "" : above ".") name[type] }

# BINDS
# The port monitor goes into the top and the SRAM monitor into each macro cell of the design description.
MUTANT_TRACE_BINDS := $(MUTANT_TRACE_DIR)/binds.sv

$(MUTANT_TRACE_BINDS): $(DESIGN_DESCRIPTION) checks/mutant_trace.mk
	@mkdir -p $(@D)
	@{ printf 'bind %s output_trace_ports u_output_trace (.*);\n\n' $(DESIGN_TOP); \
	  for macro in $(MACRO_CELLS); do \
	    printf 'bind %s output_trace_sram #(.ADDRESS_BITS($$bits(A_ADDR)), .DATA_BITS($$bits(A_DIN))) u_output_trace (\n' \
	      $$macro; \
	    printf '    .clock(A_CLK), .enable(A_MEN), .write(A_WEN), .read(A_REN), .address(A_ADDR),\n'; \
	    printf '    .write_data(A_DIN), .bit_mask(A_BM), .read_data(A_DOUT));\n\n'; \
	  done; } > $@

# TRACE RUNS
# A run leaves its traces, its log and a result line: the bench's verdict, the exit status and the seconds taken.
# An unmutated run must pass. A mutated run may fail the bench, which then stops the run with an error, but it must
# reach a verdict.
trace_run = rm -rf $(@D) && mkdir -p $(@D) && start=$$(date +%s) && status=0 && \
  { $(call trace_two_state,$(BENCH_TOP),$(KIT_MODELS) $(call trace_rtl,$(1)) $(BENCH_FILES) checks/output_trace.sv \
    $(MUTANT_TRACE_BINDS),$(call plusargs,$(word $(2),$(trace_entries))) +period_ns=$(CLK_PERIOD_NS) \
    +trace_dir=$(@D)); } > $(@D)/sim.log 2>&1 || status=$$?; \
  verdict=$$({ grep -Eo '^BENCH (PASS|FAIL)' $(@D)/sim.log || true; } | tail -n 1 | sed 's/BENCH //'); \
  seconds=$$(( $$(date +%s) - start )); \
  if [ -z "$$verdict" ] || { [ $$status -ne 0 ] && [ $$verdict = PASS ]; } || \
     { [ $$verdict = FAIL ] && [ -n "$(filter original again,$(1))" ]; }; then \
    echo "mutant-trace: $(1) run $(2) ($(word $(2),$(trace_entries))) ended with exit $$status and no usable verdict"; \
    tail -n 5 $(@D)/sim.log; exit 1; fi; \
  echo "$$verdict $$status $$seconds" > $@

define trace_run_rule
$(MUTANT_TRACE_DIR)/runs/$(1)/$(2)/result: $(call trace_rtl_inputs,$(1)) $(BENCH_FILES) checks/output_trace.sv \
    $(MUTANT_TRACE_BINDS) tools/mutant_trace_tools.mk
	@$$(call trace_run,$(1),$(2))
endef

$(foreach variant,$(trace_variants),$(foreach run,$(trace_runs),$(eval $(call trace_run_rule,$(variant),$(run)))))

trace_results = $(foreach variant,$(1),$(foreach run,$(2),$(MUTANT_TRACE_DIR)/runs/$(variant)/$(run)/result))

# COMPARISON
# first_difference A B prints the first line in which two traces differ as CYCLE, LINE OF A and LINE OF B, split by
# tabs, with an empty line where one trace has ended. compare_runs A B LABEL_A LABEL_B prints one line for the outputs
# and one for the SRAM accesses: the earliest such difference over their traces, with the port or macro, or "same".
# check_elaborated MUTANT holds the places where the mutant's elaborated design changes to those that its patch
# names, and check_traces RUN requires traces in both unmutated runs of an entry, one file for every SRAM macro.
trace_functions = \
  first_difference() { \
    cmp -s "$$1" "$$2" && return 0; \
    awk -v first="$$1" -v second="$$2" 'BEGIN { while (1) { \
      more_first = (getline line_first < first) > 0; more_second = (getline line_second < second) > 0; \
      if (!more_first && !more_second) exit; \
      if (!more_first) line_first = ""; if (!more_second) line_second = ""; \
      if (line_first != line_second) { split(line_first, fields_first, " "); split(line_second, fields_second, " "); \
        cycle = !more_first ? fields_second[1] : !more_second ? fields_first[1] : \
          (fields_first[1] + 0 < fields_second[1] + 0 ? fields_first[1] : fields_second[1]); \
        printf "%s\t%s\t%s\n", cycle, line_first, line_second; exit } } }'; \
  }; \
  compare_runs() { \
    outputs=""; accesses=""; \
    for trace in "$$1"/*.trace; do \
      stream=$$(basename "$$trace" .trace); stream=$${stream\#$(BENCH_TOP).dut.}; \
      [ -f "$$2/$$(basename "$$trace")" ] || { echo "missing $$2/$$(basename "$$trace")"; return 1; }; \
      difference=$$(first_difference "$$trace" "$$2/$$(basename "$$trace")"); \
      [ -n "$$difference" ] || continue; \
      if [ "$$stream" = ports ]; then outputs+="$$difference"$$'\n'; \
      else accesses+="$$(printf '%s' "$$difference" | awk -F '\t' -v macro="$$stream" \
        '{ printf "%s\t%s\t%s\t%s\n", $$1, macro, $$2, $$3 }')"$$'\n'; fi; \
    done; \
    earliest() { printf '%s' "$$1" | sed '/^$$/d' | sort -s -t "$$(printf '\t')" -k1,1n | head -n 1; }; \
    outputs=$$(earliest "$$outputs"); accesses=$$(earliest "$$accesses"); \
    if [ -z "$$outputs" ]; then echo same; else printf '%s' "$$outputs" | awk -F '\t' -v first="$$3" -v second="$$4" '{ \
      split($$2 != "" ? $$2 : $$3, fields, " "); \
      printf "cycle %s on %s (%s %s, %s %s)\n", $$1, fields[2], first, $$2 == "" ? "ended" : "\"" $$2 "\"", \
        second, $$3 == "" ? "ended" : "\"" $$3 "\"" }'; fi; \
    if [ -z "$$accesses" ]; then echo same; else printf '%s' "$$accesses" | awk -F '\t' -v first="$$3" -v second="$$4" '{ \
      split($$4 != "" ? $$4 : $$3, fields, " "); \
      printf "cycle %s on %s %s (%s %s, %s %s)\n", $$1, $$2, fields[2], first, $$3 == "" ? "ended" : "\"" $$3 "\"", \
        second, $$4 == "" ? "ended" : "\"" $$4 "\"" }'; fi; \
  }; \
  check_elaborated() { \
    places=$$({ diff $(MUTANT_TRACE_DIR)/elaborated/original.sv $(MUTANT_TRACE_DIR)/elaborated/$$1.sv || true; } | \
      awk '$(elaborated_places)' - $(MUTANT_TRACE_DIR)/elaborated/original.sv $(MUTANT_TRACE_DIR)/elaborated/$$1.sv | \
      sed -n 's/^change //p' | sort); \
    expected=$$(sed -n 's/^Elaborated change: //p' tests/mutants/$$1.patch | sort); \
    if [ -n "$$expected" ] && [ "$$places" = "$$expected" ]; then \
      echo "mutant $$1: the elaborated design changes in $$(echo $$places) alone"; \
    else echo "FAIL mutant $$1: the elaborated design changes in '$$(echo $$places)', the patch names '$$(echo $$expected)'"; \
      return 1; fi; \
  }; \
  check_traces() { \
    macros=$$(awk '$(elaborated_places)' /dev/null /dev/null $(MUTANT_TRACE_DIR)/elaborated/original.sv | \
      sed -n 's/^macros //p'); \
    for variant in original again; do \
      directory=$(MUTANT_TRACE_DIR)/runs/$$variant/$$1; \
      [ -s $$directory/ports.trace ] || { echo "FAIL run $$1: $$variant has no output trace"; return 1; }; \
      files=$$(ls $$directory | grep -v '^ports\.trace$$' | grep -c '\.trace$$' || true); \
      [ "$$files" = "$$macros" ] || { echo "FAIL run $$1: $$variant has $$files SRAM traces for $$macros macros"; return 1; }; \
      empty=$$(find $$directory -name '*.trace' ! -name ports.trace -empty | wc -l); \
      [ $$empty -eq 0 ] || { echo "FAIL run $$1: $$variant has $$empty SRAM traces without an access"; return 1; }; \
    done; \
  };

.PHONY: mutant-trace mutant-trace-case

mutant-trace: base-design
	@begin=$$(date +%s); $(MAKE) --no-print-directory -s -j $(MUTANT_TRACE_JOBS) CHECK_THREADS=1 \
	  $(MUTANT_TRACE_DIR)/elaborated/original.sv $(addsuffix .sv,$(addprefix $(MUTANT_TRACE_DIR)/elaborated/,$(MUTANT_TRACE_MUTANTS))) \
	  $(call trace_results,original again $(MUTANT_TRACE_MUTANTS),$(trace_runs)); \
	runs=$(words $(call trace_results,original again $(MUTANT_TRACE_MUTANTS),$(trace_runs))); \
	echo "mutant-trace: $$runs runs, $(MUTANT_TRACE_JOBS) side by side, in $$(( $$(date +%s) - begin )) s"
	@$(trace_functions) summary=$(MUTANT_TRACE_DIR)/summary.txt; failed=0; entries=($(trace_entries)); \
	declare -A outputs_same accesses_same first_outputs first_accesses; : > $$summary; \
	for mutant in $(MUTANT_TRACE_MUTANTS); do check_elaborated $$mutant | tee -a $$summary || failed=$$((failed + 1)); done; \
	for run in $(trace_runs); do \
	  entry=$${entries[$$((run - 1))]}; times=""; \
	  for variant in original again $(MUTANT_TRACE_MUTANTS); do \
	    read verdict status seconds < $(MUTANT_TRACE_DIR)/runs/$$variant/$$run/result; \
	    case $$variant in original|again) label=$$variant;; *) label="mutant $$variant";; esac; \
	    times+=" $$label $$seconds s,"; done; \
	  directory=$(MUTANT_TRACE_DIR)/runs/original/$$run; \
	  cycles=$$(sed -n 's/^FIGURE cycles //p' $$directory/sim.log); \
	  accesses=$$(cat $$directory/*.trace | grep -cE '^[0-9]+ (read|write) ' || true); \
	  echo "run $$run $$entry, $$cycles cycles, $$accesses SRAM accesses:$${times%,}" | tee -a $$summary; \
	  check_traces $$run | tee -a $$summary || { failed=$$((failed + 1)); continue; }; \
	  repeat=$$(compare_runs $(MUTANT_TRACE_DIR)/runs/original/$$run $(MUTANT_TRACE_DIR)/runs/again/$$run first repeat | \
	    tr '\n' '|' || true); \
	  if [ "$$repeat" != "same|same|" ]; then \
	    echo "FAIL run $$run: the unmutated runs differ: $$repeat" | tee -a $$summary; failed=$$((failed + 1)); continue; fi; \
	  for mutant in $(MUTANT_TRACE_MUTANTS); do \
	    read verdict status seconds < $(MUTANT_TRACE_DIR)/runs/$$mutant/$$run/result; \
	    mapfile -t result < <(compare_runs $(MUTANT_TRACE_DIR)/runs/original/$$run $(MUTANT_TRACE_DIR)/runs/$$mutant/$$run \
	      unmutated mutated); \
	    [ $${#result[@]} -eq 2 ] || { echo "FAIL run $$run: mutant $$mutant not compared: $${result[*]}" | \
	      tee -a $$summary; failed=$$((failed + 1)); continue; }; \
	    describe() { [ "$$1" = same ] && echo same || echo "differ at $$1"; }; \
	    echo "  mutant $$mutant: bench $$verdict, outputs $$(describe "$${result[0]}"), SRAM accesses $$(describe "$${result[1]}")" | \
	      tee -a $$summary; \
	    if [ "$${result[0]}" = same ]; then outputs_same[$$mutant]=$$(( $${outputs_same[$$mutant]:-0} + 1 )); \
	    elif [ -z "$${first_outputs[$$mutant]}" ]; then first_outputs[$$mutant]="run $$entry at $${result[0]}"; fi; \
	    if [ "$${result[1]}" = same ]; then accesses_same[$$mutant]=$$(( $${accesses_same[$$mutant]:-0} + 1 )); \
	    elif [ -z "$${first_accesses[$$mutant]}" ]; then first_accesses[$$mutant]="run $$entry at $${result[1]}"; fi; \
	  done; \
	done; \
	runs=$(words $(trace_runs)); \
	for mutant in $(MUTANT_TRACE_MUTANTS); do \
	  same_outputs=$${outputs_same[$$mutant]:-0}; same_accesses=$${accesses_same[$$mutant]:-0}; \
	  if [ $$same_outputs -eq $$runs ] && [ $$same_accesses -eq $$runs ]; then \
	    echo "mutant $$mutant: same outputs and SRAM accesses in $$runs of $$runs runs"; \
	  else line="mutant $$mutant: same outputs in $$same_outputs and same SRAM accesses in $$same_accesses of $$runs runs"; \
	    [ -z "$${first_outputs[$$mutant]}" ] || line+="; outputs first differ in $${first_outputs[$$mutant]}"; \
	    [ -z "$${first_accesses[$$mutant]}" ] || line+="; SRAM accesses first differ in $${first_accesses[$$mutant]}"; \
	    echo "$$line"; fi | tee -a $$summary; \
	done; \
	echo "mutant-trace: $$failed failed" | tee -a $$summary; [ $$failed -eq 0 ]

# The caught mutant must be seen to change an output of its short entry, with its change in the elaborated design
# where its patch names it.
mutant-trace-case: base-design
	@test -n "$(trace_case_run)" || { echo "mutant-trace-case: $(MUTANT_TRACE_CASE_ENTRY) is no bench entry"; exit 1; }
	@$(MAKE) --no-print-directory -s -j $(MUTANT_TRACE_JOBS) CHECK_THREADS=1 \
	  $(MUTANT_TRACE_DIR)/elaborated/original.sv $(MUTANT_TRACE_DIR)/elaborated/$(MUTANT_TRACE_CASE).sv \
	  $(call trace_results,original again $(MUTANT_TRACE_CASE),$(trace_case_run))
	@$(trace_functions) failed=0; run=$(trace_case_run); \
	check_elaborated $(MUTANT_TRACE_CASE) || failed=$$((failed + 1)); \
	check_traces $$run || failed=$$((failed + 1)); \
	read verdict status seconds < $(MUTANT_TRACE_DIR)/runs/$(MUTANT_TRACE_CASE)/$$run/result; \
	mapfile -t result < <(compare_runs $(MUTANT_TRACE_DIR)/runs/original/$$run \
	  $(MUTANT_TRACE_DIR)/runs/$(MUTANT_TRACE_CASE)/$$run unmutated mutated); \
	echo "mutant $(MUTANT_TRACE_CASE) on run $$run $(MUTANT_TRACE_CASE_ENTRY): bench $$verdict," \
	  "outputs $${result[0]}, SRAM accesses $${result[1]}"; \
	if [ $${#result[@]} -eq 2 ] && [ "$${result[0]}" != same ] && [[ "$${result[0]}" == cycle* ]]; then \
	  echo "PASS  mutant-trace sees $(MUTANT_TRACE_CASE) change an output"; \
	else echo "FAIL  mutant-trace did not see $(MUTANT_TRACE_CASE) change an output"; failed=$$((failed + 1)); fi; \
	echo "mutant-trace-case: $$failed failed"; [ $$failed -eq 0 ]
