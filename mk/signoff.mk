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
