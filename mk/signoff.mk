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

# SIGN-OFF RUNS
signoff-run-%:
	signoff run signoff/$*.toml --out build/signoff/$*

# MAKE SIGNOFF
# Every level is built to GDS, the ECO included, and each sign-off run and
# project check follows. Each step runs even when an earlier one failed, and
# the summary counts them. The top's steps take the partition's views as they
# stand, so that a failed partition is not built a second time.
SIGNOFF_LOGS := build/make_signoff
SIGNOFF_STEPS := views-spb_part signoff-run-spb_part finish-spb signoff-run-spb \
  check-flat-timing check-scan-spb_part check-scan-spb check-xprop \
  check-targets-spb_part check-targets-spb check-ir-levels

.PHONY: signoff

signoff:
	@mkdir -p $(SIGNOFF_LOGS); set -o pipefail; passed=0; failed=0; summary=""; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "=== $$step"; \
	  case $$step in views-spb_part) held="";; *) held="-o $(VIEW_TARGET_spb)";; esac; \
	  if $(MAKE) --no-print-directory $$step $$held \
	       SCAN_DB='build/$$(BLOCK)/final/$$(BLOCK).odb' 2>&1 | tee $(SIGNOFF_LOGS)/$$step.log; then \
	    passed=$$((passed + 1)); state=passed; \
	  else \
	    failed=$$((failed + 1)); state=FAILED; \
	  fi; \
	  verdict=$$(grep -E '^SIGNOFF [A-Z]+' $(SIGNOFF_LOGS)/$$step.log | tail -1); \
	  echo "=== $$step $$state $$verdict"; \
	  summary="$$summary$$(printf '%-24s %-7s %s' $$step $$state "$$verdict")\n"; \
	done; \
	echo "=== summary"; \
	printf '%b' "$$summary"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
