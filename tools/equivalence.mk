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

# EARLIER RELEASE
# The base's synthesized netlist from this tree's RTL is proved against the RTL of an
# earlier release, taken from the project's history into the build folder with its
# own design description. Release 2.2's function must come out unchanged. The proof
# covers both modes, with scan and test held by nothing, and it guides itself by the
# inner stages of this tree's synthesis.
RELEASE_COMMIT ?= f5de32d
RELEASE_EQUIVALENCE_DIR = $(BUILD)/equivalence_release_$(RELEASE_COMMIT)
RELEASE_INPUTS = $(RELEASE_EQUIVALENCE_DIR)/inputs
RELEASE_SOURCE = $(RELEASE_EQUIVALENCE_DIR)/source

.PHONY: equivalence-release

$(RELEASE_SOURCE)/design.json: tools/equivalence.mk
	@rm -rf $(@D) && mkdir -p $(@D)
	git archive $(RELEASE_COMMIT) design.json rtl | tar -x -C $(@D)

$(RELEASE_INPUTS)/reference.v: $(RELEASE_SOURCE)/design.json $(SLOW_LIBS)
	@mkdir -p $(@D)
	files=$$(python3 scripts/design_field.py $< files) && macros=$$(python3 scripts/design_field.py $< macros) && \
	  top=$$(python3 scripts/design_field.py $< top) && \
	  gatesyn ref --top $$top $(addprefix --lib ,$(SLOW_LIBS)) $$(printf -- '--blackbox %s ' $$macros) \
	    --findings $(@D)/reference.findings -o $@ $$(printf '$(RELEASE_SOURCE)/%s ' $$files)

$(RELEASE_INPUTS)/netlist.v: $(BUILD)/1_synth.v
	@mkdir -p $(@D)
	cp $< $@

$(RELEASE_INPUTS)/stages.copied: $(BUILD)/1_synth.v
	@mkdir -p $(@D)
	rm -rf $(@D)/stages
	cp -r $(SYNTH_STAGES) $(@D)/stages
	touch $@

$(RELEASE_EQUIVALENCE_DIR)/job.yaml: tools/equivalence_job.yaml tools/equivalence.mk
	@mkdir -p $(@D)
	sed -e 's|@TOP@|$(DESIGN)|' -e "s|@LIBERTY@|$$(realpath $(SLOW_LIBS) | sed "s/.*/'&'/" | paste -sd,)|" \
	  -e 's|@THREADS@|$(EQUIVALENCE_THREADS)|' -e 's|@WALL@|$(EQUIVALENCE_WALL_S)|' -e '/^constants:/d' $< > $@

equivalence-release: base-design $(RELEASE_EQUIVALENCE_DIR)/job.yaml $(RELEASE_INPUTS)/reference.v \
                     $(RELEASE_INPUTS)/netlist.v $(RELEASE_INPUTS)/stages.copied
	@mkdir -p $(LOGS)
	@echo "eqcheck --config job.yaml in $(RELEASE_EQUIVALENCE_DIR), against the RTL of $(RELEASE_COMMIT)"
	@cd "$$(realpath $(RELEASE_EQUIVALENCE_DIR))" && start=$$(date +%s) && status=0 && \
	  { eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$$?; } && \
	  tail -n 20 eqcheck.out && \
	  echo "equivalence with $(RELEASE_COMMIT) exit $$status, $$(( $$(date +%s) - start )) s" | \
	    tee -a "$$(realpath $(CURDIR)/$(LOGS))/times.txt" && \
	  echo "equivalence-release: $$([ $$status -eq 0 ] && echo 0 || echo 1) failed" && test $$status -eq 0

# BAD INPUT
# Release 1.0's RTL, of revision 1, differs in function, so the proof against it
# must end on a difference that the checker found: exit 1, or exit 2 where it found
# the difference with the bank macros paired by a guess, since their names differ
# from that release's. A pass, or no answer without a difference, fails the case.
RELEASE_BAD_COMMIT := 22f204a

.PHONY: equivalence-release-case

equivalence-release-case: base-design
	@mkdir -p $(LOGS); log=$(LOGS)/equivalence_release_case.log; \
	$(MAKE) --no-print-directory RELEASE_COMMIT=$(RELEASE_BAD_COMMIT) equivalence-release > $$log 2>&1 || true; \
	if grep -Eq '^equivalence with $(RELEASE_BAD_COMMIT) exit [12],' $$log && \
	   grep -Eq 'Verdict: NOT-EQUIVALENT|Found difference' $$log; then \
	  echo "PASS  equivalence-release fails on $(RELEASE_BAD_COMMIT): $$(grep -m1 'Verdict: ' $$log | sed 's/.*Verdict: //')"; \
	  echo "equivalence-release-case: 0 failed"; \
	else echo "FAIL  equivalence-release did not find $(RELEASE_BAD_COMMIT) different"; tail -n 5 $$log; \
	  echo "equivalence-release-case: 1 failed"; exit 1; fi
