# BENCH

BENCH_TESTS := fma shuffle ldst const axi reset_core reset_axi reset_both workload drift linkloss power_up
BENCH_PERIOD := 1.111
BENCH_DIR := build/bench/local
BENCH_MODELS := tb/models/fakeram_256x64.v tb/spb_cell_models.sv
BENCH_FILES := tb/spb_tb.sv
BENCH_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD --x-initial unique --x-assign unique --top-module spb_tb -j 4 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"

# Packages go first; the remaining RTL files follow in name order.
rtl_files = $(1)/spb_pkg.sv $(1)/spb_part_pkg.sv \
  $(filter-out $(1)/spb_pkg.sv $(1)/spb_part_pkg.sv,$(sort $(wildcard $(1)/*.sv)))

.PHONY: bench-build bench-local bench-power-up collectors2

# Local builds take the kit's clock gate from tb/spb_cell_models.sv; sign-off brings its own.
bench-build:
	@mkdir -p $(BENCH_DIR)
	$(BENCH_VERILATOR) --Mdir $(BENCH_DIR)/obj -o spb_tb $(call rtl_files,rtl) $(BENCH_MODELS) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -30 $(BENCH_DIR)/build.log; exit 1; }

bench-local: bench-build
	@failed=0; \
	for test in $(BENCH_TESTS); do \
	  start=$$(date +%s.%N); \
	  $(BENCH_DIR)/obj/spb_tb +test=$$test +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/$$test.log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  verdict=$$(grep -v '^- \|^FIGURE' $(BENCH_DIR)/$$test.log | tail -1); \
	  if [ "$$verdict" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(BENCH_DIR)/$$test.log; then \
	    printf '%-12s pass  %6.2f s\n' $$test $$seconds; \
	  else \
	    printf '%-12s FAIL  %6.2f s  %s\n' $$test $$seconds "$$(grep -m1 'BENCH FAIL' $(BENCH_DIR)/$$test.log)"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	test $$failed -eq 0

# The runs above start from registers at zero. This one repeats the power-up
# run from random register states, four runs at a time.
POWER_UP_STARTS ?= 1000
POWER_UP_DIR := $(BENCH_DIR)/power_up

bench-power-up: bench-build
	@rm -rf $(POWER_UP_DIR)
	@mkdir -p $(POWER_UP_DIR)
	@seq $(POWER_UP_STARTS) | xargs -P 4 -I SEED sh -c '$(BENCH_DIR)/obj/spb_tb +test=power_up +period_ns=$(BENCH_PERIOD) \
	  +verilator+rand+reset+2 +verilator+seed+SEED > $(POWER_UP_DIR)/SEED.log 2>&1; true'
	@failed=0; \
	for seed in $$(seq $(POWER_UP_STARTS)); do \
	  log=$(POWER_UP_DIR)/$$seed.log; \
	  if [ "$$(grep -v '^- \|^FIGURE' $$log | tail -1)" != "BENCH PASS" ] || grep -q "BENCH FAIL" $$log; then \
	    printf 'seed %-5s FAIL  %s\n' $$seed "$$(grep -m1 'BENCH FAIL' $$log)"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "power_up: $$failed of $(POWER_UP_STARTS) random starts failed"; \
	test $$failed -eq 0

# The bench may not override parameters, so the workload at two collectors
# runs on a copy of the RTL with the package changed.
COLLECTORS2_DIR := build/collectors2

collectors2:
	@rm -rf $(COLLECTORS2_DIR)
	@mkdir -p $(COLLECTORS2_DIR)
	cp -r rtl $(COLLECTORS2_DIR)/rtl
	sed -i 's/\(localparam int COLLECTORS *= *\)[0-9]*/\12/' $(COLLECTORS2_DIR)/rtl/spb_part_pkg.sv
	grep -q 'localparam int COLLECTORS *= *2;' $(COLLECTORS2_DIR)/rtl/spb_part_pkg.sv
	$(BENCH_VERILATOR) --Mdir $(COLLECTORS2_DIR)/obj -o spb_tb $(call rtl_files,$(COLLECTORS2_DIR)/rtl) $(BENCH_MODELS) $(BENCH_FILES) \
	  > $(COLLECTORS2_DIR)/build.log 2>&1 || { tail -30 $(COLLECTORS2_DIR)/build.log; exit 1; }
	$(COLLECTORS2_DIR)/obj/spb_tb +test=workload +period_ns=$(BENCH_PERIOD) > $(COLLECTORS2_DIR)/workload.log 2>&1 || true
	@grep '^FIGURE' $(COLLECTORS2_DIR)/workload.log || true
	@test "$$(grep -v '^- \|^FIGURE' $(COLLECTORS2_DIR)/workload.log | tail -1)" = "BENCH PASS" && ! grep -q 'BENCH FAIL' $(COLLECTORS2_DIR)/workload.log \
	  || { grep -m5 'BENCH FAIL' $(COLLECTORS2_DIR)/workload.log; exit 1; }
