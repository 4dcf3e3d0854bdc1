# FAULTY VARIANTS OF THE ECO
# Each patch puts one plausible fault into the patched copy of the sources. The testbench runs on every
# variant under the ECO's own configuration, with the description pointed at the variant's copy, and the
# target fails unless every variant fails some run of it.
ECO_FAULTS ?= $(sort $(wildcard tests/eco_faults/*.patch))
ECO_FAULTS_DIR ?= $(BUILD)/eco_faults
ECO_FAULTS_JOBS ?= 4

.PHONY: eco-faults eco-faults-case

# A variant that does not build, or whose bench fails only outside its runs, counts as not caught.
eco-faults: $(ECO_SRC)/design.json
	@test -n "$(ECO_FAULTS)" || (echo "eco-faults: no variants given in ECO_FAULTS"; exit 1)
	@mkdir -p $(ECO_FAULTS_DIR)
	@missed=0; \
	for fault in $(ECO_FAULTS); do \
	  name=$$(basename $$fault .patch); \
	  variant=$(ECO_FAULTS_DIR)/$$name; \
	  rm -rf $$variant && mkdir -p $$variant; \
	  cp -r $(ECO_SRC) $$variant/src; \
	  if ! patch -d $$variant/src -p1 -F0 -s --no-backup-if-mismatch < $$fault > $$variant/patch.log 2>&1; then \
	    echo "NOT CAUGHT  $$name: the patch does not apply"; missed=$$((missed + 1)); continue; fi; \
	  sed 's#"$(ECO_SRC)/#"'$$variant'/src/#' $(ECO_SRC)/design.json > $$variant/src/design.json; \
	  sed 's#^design = .*#design = "'$$variant'/src/design.json"#' $(ECO_CONFIG) > $$variant/signoff.toml; \
	  signoff run $$variant/signoff.toml --only design,bench -j $(ECO_FAULTS_JOBS) --out $$variant/signoff \
	    > $$variant/signoff.log 2>&1 || true; \
	  failed=$$(python3 -c 'import json, sys; \
	    checks = json.load(open(sys.argv[1]))["checks"]; \
	    bench = checks.get("bench", {}); \
	    built = checks.get("design", {}).get("status") == "pass"; \
	    runs = [i["name"][4:] for i in bench.get("items", []) if i["name"].startswith("run/") and i["status"] != "pass" \
	            and "BENCH FAIL" in i.get("text", "")]; \
	    print(" ".join(runs) if built else "")' $$variant/signoff/report.json 2>/dev/null) || failed=""; \
	  if test -n "$$failed"; then echo "caught      $$name: $$failed"; \
	  else echo "NOT CAUGHT  $$name: no run of the bench failed (log in $$variant/signoff.log)"; missed=$$((missed + 1)); fi; \
	done; \
	echo "eco-faults: $$missed failed"; test $$missed -eq 0

# A variant that changes nothing must be reported as not caught.
eco-faults-case: tests/cases/eco_fault_harmless.patch
	@log=$(BUILD)/eco_faults_case.log; status=0; \
	$(MAKE) --no-print-directory eco-faults ECO_FAULTS=tests/cases/eco_fault_harmless.patch \
	  ECO_FAULTS_DIR=$(BUILD)/eco_faults_case > $$log 2>&1 || status=$$?; sed "s/^/      /" $$log; \
	if [ $$status -ne 0 ] && grep -q '^NOT CAUGHT  eco_fault_harmless: no run of the bench failed' $$log; then \
	  echo "PASS  eco-faults fails"; echo "eco-faults-case: 0 failed"; \
	else echo "FAIL  eco-faults did not fail on tests/cases/eco_fault_harmless.patch"; echo "eco-faults-case: 1 failed"; \
	  exit 1; fi
