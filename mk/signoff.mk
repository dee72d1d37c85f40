# FLAT TIMING
# One sta session for each mode and corner. FLAT_PART_DIR and FLAT_TOP_DIR
# point the script at other sign-off outputs.
FLAT_DIR := build/checks/flat
FLAT_RUNS := func_slow func_fast shift_slow shift_fast

.PHONY: check-flat-timing

check-flat-timing:
	@mkdir -p $(FLAT_DIR)
	@failed=0; \
	for run in $(FLAT_RUNS); do \
	  mode=$${run%_*}; corner=$${run#*_}; \
	  mkdir -p $(FLAT_DIR)/$$run; \
	  echo "--- flat timing $$mode $$corner"; \
	  env FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_OUT=$(FLAT_DIR)/$$run \
	    timeout 3600 sta -no_init -exit scripts/flat_timing.tcl > $(FLAT_DIR)/$$run/sta.log 2>&1; \
	  grep -E '^(PASS|FAIL|NOTE|FLAT) ' $(FLAT_DIR)/$$run/sta.log; \
	  if ! grep -q "^FLAT PASS $$mode $$corner " $(FLAT_DIR)/$$run/sta.log \
	     || grep -q '^FAIL ' $(FLAT_DIR)/$$run/sta.log; then \
	    grep -q '^FLAT ' $(FLAT_DIR)/$$run/sta.log \
	      || { echo "FAIL session: no verdict, the end of $(FLAT_DIR)/$$run/sta.log follows"; tail -5 $(FLAT_DIR)/$$run/sta.log; }; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	if [ $$failed -eq 0 ]; then echo "FLAT TIMING PASS"; else echo "FLAT TIMING FAIL: $$failed of 4 sessions failed"; fi; \
	test $$failed -eq 0

# PORT BUDGETS AT THE TOP
# The top's side of every partition pin against the partition's budget
# table, in func mode at SS (maxima) and FF (minima), on sign-off's outputs
# as flat timing reads them. At each corner a session on the partition's
# netlist gives its mean register clock arrival behind its clock pin
# (scripts/partition_clock_mean.tcl), and a session on the top's, with the
# partition's final views, times each pin of every copy against its budget
# (scripts/check_budgets.tcl).
BUDGET_DIR := build/checks/budgets

.PHONY: check-budgets test-budget-check

check-budgets:
	@rm -rf $(BUDGET_DIR)
	@mkdir -p $(BUDGET_DIR)
	@failed=0; \
	for corner in slow fast; do \
	  echo "--- port budgets $$corner"; \
	  env BUDGET_CORNER=$$corner BUDGET_OUT=$(BUDGET_DIR) timeout 1800 sta -no_init -exit scripts/partition_clock_mean.tcl \
	    > $(BUDGET_DIR)/partition_$$corner.log 2>&1; \
	  env BUDGET_CORNER=$$corner BUDGET_OUT=$(BUDGET_DIR) timeout 3600 sta -no_init -exit scripts/check_budgets.tcl \
	    > $(BUDGET_DIR)/top_$$corner.log 2>&1; \
	  grep -hE '^(PASS|FAIL|NOTE) ' $(BUDGET_DIR)/partition_$$corner.log $(BUDGET_DIR)/top_$$corner.log; \
	  if ! grep -qx "BUDGET CHECK PASS $$corner" $(BUDGET_DIR)/top_$$corner.log; then \
	    grep -h '^BUDGET CHECK ' $(BUDGET_DIR)/top_$$corner.log \
	      || { echo "FAIL session: no verdict, the end of $(BUDGET_DIR)/top_$$corner.log follows"; tail -5 $(BUDGET_DIR)/top_$$corner.log; }; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	if [ $$failed -eq 0 ]; then echo "BUDGET CHECK PASS"; else echo "BUDGET CHECK FAIL: $$failed of 2 corners failed"; fi; \
	test $$failed -eq 0

# The check on a small design: it must pass on the budget table as it
# stands and fail on a too-small maximum, a pin without a budget, an
# unknown constraint, an unparsed clock file and a missing file.
test-budget-check:
	@mkdir -p build/checks
	@tclsh tests/check_budgets.tcl

# SIGN-OFF RUNS
signoff-run-%:
	signoff run signoff/$*.toml --out build/signoff/$*

# MAKE SIGNOFF
# Both levels are built to GDS in one make, which routes the partition beside
# the top's stages (the top is placed and routed on the partition's early
# views, mk/flow.mk), and each sign-off run and project check starts once
# what it reads is built. The steps of a level follow one another, so that
# the threads in use stay within the 15 cores: the partition's route (12
# threads, one in its later guide passes), then its sign-off run (6) and
# checks, beside the top's stages (4) and route (9); the top's sign-off run
# then takes 12, and the last checks one each. A failed step leaves the others running (make -k), and the
# summary lists every step as passed, FAILED or not run, with each stage's
# time.
SIGNOFF_LOGS := build/make_signoff
SIGNOFF_JOBS_spb_part ?= 6
SIGNOFF_JOBS_spb ?= 12
SIGNOFF_MAKE_JOBS ?= 4
SIGNOFF_ARGS ?=
SIGNOFF_STEPS := build-spb_part signoff-run-spb_part check-scan-spb_part check-targets-spb_part \
  build-spb signoff-run-spb check-scan-spb check-targets-spb check-flat-timing check-budgets check-ir-levels check-xprop

# $(call signoff_step,STEP,COMMAND) runs one step with its log and writes
# its state and verdict line; it never fails, so that the level's next step
# runs.
define signoff_step
	@echo "=== $(1) started $$(date -u +%H:%M:%S)"
	@if $(2) > $(SIGNOFF_LOGS)/$(1).log 2>&1; then state=passed; else state=FAILED; fi; \
	verdict=$$(grep -E '^(SIGNOFF [A-Z]+|FLAT TIMING|BUDGET CHECK|SCAN|TARGET CHECK|IR LEVELS|XPROP) ' $(SIGNOFF_LOGS)/$(1).log | tail -1); \
	echo "$$state $$verdict" > $@; \
	echo "=== $(1) $$state $$(date -u +%H:%M:%S) $$verdict"
endef

$(SIGNOFF_LOGS)/build-spb_part.status: build/spb_part/views/spb_part.lef
	@echo "passed" > $@

$(SIGNOFF_LOGS)/build-spb.status: build/spb/final/spb.odb
	@echo "passed" > $@

$(SIGNOFF_LOGS)/signoff-run-spb_part.status: $(SIGNOFF_LOGS)/build-spb_part.status
	$(call signoff_step,signoff-run-spb_part,signoff run signoff/spb_part.toml -j $(SIGNOFF_JOBS_spb_part) --out build/signoff/spb_part $(SIGNOFF_ARGS))

$(SIGNOFF_LOGS)/check-scan-spb_part.status: $(SIGNOFF_LOGS)/signoff-run-spb_part.status
	$(call signoff_step,check-scan-spb_part,$(MAKE) --no-print-directory check-scan-spb_part SCAN_DB=build/spb_part/final/spb_part.odb)

$(SIGNOFF_LOGS)/check-targets-spb_part.status: $(SIGNOFF_LOGS)/check-scan-spb_part.status
	$(call signoff_step,check-targets-spb_part,$(MAKE) --no-print-directory check-targets-spb_part)

# The top's sign-off run reads the partition's for its levels and power.
$(SIGNOFF_LOGS)/signoff-run-spb.status: $(SIGNOFF_LOGS)/build-spb.status $(SIGNOFF_LOGS)/signoff-run-spb_part.status
	$(call signoff_step,signoff-run-spb,signoff run signoff/spb.toml -j $(SIGNOFF_JOBS_spb) --out build/signoff/spb $(SIGNOFF_ARGS))

$(SIGNOFF_LOGS)/check-scan-spb.status: $(SIGNOFF_LOGS)/signoff-run-spb.status
	$(call signoff_step,check-scan-spb,$(MAKE) --no-print-directory check-scan-spb SCAN_DB=build/spb/final/spb.odb)

$(SIGNOFF_LOGS)/check-targets-spb.status: $(SIGNOFF_LOGS)/signoff-run-spb.status
	$(call signoff_step,check-targets-spb,$(MAKE) --no-print-directory check-targets-spb)

$(SIGNOFF_LOGS)/check-flat-timing.status: $(SIGNOFF_LOGS)/signoff-run-spb.status
	$(call signoff_step,check-flat-timing,$(MAKE) --no-print-directory check-flat-timing)

$(SIGNOFF_LOGS)/check-budgets.status: $(SIGNOFF_LOGS)/signoff-run-spb.status
	$(call signoff_step,check-budgets,$(MAKE) --no-print-directory check-budgets)

$(SIGNOFF_LOGS)/check-ir-levels.status: $(SIGNOFF_LOGS)/signoff-run-spb.status
	$(call signoff_step,check-ir-levels,$(MAKE) --no-print-directory check-ir-levels)

$(SIGNOFF_LOGS)/check-xprop.status:
	$(call signoff_step,check-xprop,$(MAKE) --no-print-directory check-xprop)

.PHONY: signoff signoff-steps
signoff-steps: $(foreach step,$(SIGNOFF_STEPS),$(SIGNOFF_LOGS)/$(step).status)

signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	@rm -f $(SIGNOFF_LOGS)/*.status
	@start=$$(date +%s); set -o pipefail; \
	$(MAKE) --no-print-directory -k -j $(SIGNOFF_MAKE_JOBS) signoff-steps 2>&1 | tee $(SIGNOFF_LOGS)/make.log; \
	end=$$(date +%s); passed=0; failed=0; \
	echo "=== stages"; \
	for file in build/spb_part/logs/*.time build/spb_part/early/logs/*.time build/spb_part/final/logs/*.time \
	            build/spb_part/views/logs/*.time build/spb/logs/*.time build/spb/final/logs/*.time; do \
	  test -f $$file && cat $$file; \
	done; \
	echo "=== summary"; \
	for step in $(SIGNOFF_STEPS); do \
	  if [ -f $(SIGNOFF_LOGS)/$$step.status ]; then line=$$(cat $(SIGNOFF_LOGS)/$$step.status); else line="not run"; fi; \
	  case "$$line" in passed*) passed=$$((passed + 1));; *) failed=$$((failed + 1));; esac; \
	  printf '%-24s %s\n' $$step "$$line"; \
	done; \
	echo "$$passed passed, $$failed failed or not run, $$(( (end - start) / 60 )) minutes"; \
	test $$failed -eq 0
