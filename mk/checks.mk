# PROJECT CHECKS
# Both simulate in Icarus with the kit's cell models, read from FLOW_HOME at
# run time.

KIT_VERILOG := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_SEQUENTIAL := $(KIT_VERILOG)/asap7sc7p5t_SEQ_RVT_TT_220101.v

# X PROPAGATION
# XPROP_RTL points the check at another copy of the RTL directory.
XPROP_RTL ?= rtl
XPROP_DIR := build/checks/xprop

.PHONY: check-xprop

check-xprop:
	@rm -rf $(XPROP_DIR)
	@mkdir -p $(XPROP_DIR)
	iverilog -g2012 -o $(XPROP_DIR)/spb_xprop.vvp -s spb_xprop_tb \
	  $(patsubst rtl/%,$(XPROP_RTL)/%,$(call design_files,spb)) tb/models/fakeram_256x64.v \
	  tests/spb_xprop_tb.sv -l $(KIT_SEQUENTIAL) > $(XPROP_DIR)/build.log 2>&1 \
	  || { grep -v 'sorry:' $(XPROP_DIR)/build.log | head -30; exit 1; }
	timeout 600 vvp -n $(XPROP_DIR)/spb_xprop.vvp > $(XPROP_DIR)/sim.log 2>&1 \
	  || { tail -20 $(XPROP_DIR)/sim.log; exit 1; }
	@grep -E '^(XPROP|[0-9]+ )' $(XPROP_DIR)/sim.log
	@grep -qx 'XPROP PASS' $(XPROP_DIR)/sim.log && ! grep -q 'XPROP FAIL' $(XPROP_DIR)/sim.log

# SCAN SHIFT
# check-scan-BLOCK shifts through every chain of BLOCK's netlist, written from
# a copy of its final database, or of the placed one until the flow has
# finished. SCAN_DB, SCAN_CHAINS and SCAN_PART_CHAINS name other files.
#
# The top's own list holds only chains 16 to 19. The lengths of the others are
# taken from the partition's list, through the partition pins that the top's
# scan ports reach, and the partition's final netlist models its instances.
#
# The kit's models have no delays, so a flop behind a deeper branch of the
# clock tree could take its neighbour's new value. The run-time copies delay
# every flop and latch output by 10 ps, longer than any clock path, which has
# none. Cells of the L and SL flavours are the R models under their names.
SCAN_BLOCKS := spb_part spb
SCAN_DIR = build/checks/scan/$(BLOCK)
SCAN_DB = $(firstword $(wildcard build/$(BLOCK)/final/$(BLOCK).odb) build/$(BLOCK)/placed.odb)
SCAN_CHAINS = build/$(BLOCK)/scan_chains.txt
SCAN_MACROS_spb = build/spb_part/final/spb_part.v
SCAN_PART_spb = spb_part
SCAN_PART_CHAINS = build/$(SCAN_PART_$(BLOCK))/scan_chains.txt

.PHONY: $(addprefix check-scan-,$(SCAN_BLOCKS))

$(addprefix check-scan-,$(SCAN_BLOCKS)): BLOCK = $(patsubst check-scan-%,%,$@)

$(addprefix check-scan-,$(SCAN_BLOCKS)):
	@rm -rf $(SCAN_DIR)
	@mkdir -p $(SCAN_DIR)/cells
	cp $(SCAN_DB) $(SCAN_DIR)/$(BLOCK).odb
	cp $(SCAN_CHAINS) $(SCAN_DIR)/chains.txt
	$(if $(SCAN_PART_$(BLOCK)),cp $(SCAN_PART_CHAINS) $(SCAN_DIR)/part_chains.txt)
	env SCAN_DIR=$(SCAN_DIR) BLOCK=$(BLOCK) PART_MASTER=$(SCAN_PART_$(BLOCK)) PART_CHAINS=$(SCAN_DIR)/part_chains.txt \
	  openroad -no_init -exit tests/scan_netlist.tcl > $(SCAN_DIR)/netlist.log 2>&1 \
	  || { grep -E '^(\[ERROR|Error)' $(SCAN_DIR)/netlist.log || tail -20 $(SCAN_DIR)/netlist.log; \
	       echo "SCAN FAIL: no chain lengths"; exit 1; }
	@grep -E '^chain' $(SCAN_DIR)/lengths.txt
	@for flavour in R L SL; do \
	  for file in $(KIT_VERILOG)/asap7sc7p5t_*.v $(KIT_VERILOG)/empty.v; do \
	    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" \
	        -e 's/^\(\s*buf\) (\(QN\?\), \(int_fwire_IQN\?\));/\1 #0.01 (\2, \3);/' \
	        $$file > $(SCAN_DIR)/cells/$$(basename $$file .v)_$$flavour.v; \
	  done; \
	done
	@test $$(grep -c 'buf #0.01 (QN, int_fwire_IQN)' $(SCAN_DIR)/cells/asap7sc7p5t_SEQ_RVT_TT_220101_R.v) -gt 0
	chains=$$(sed -n 's/^ *input \[\([0-9]*\):0\] scan_in;/\1/p' $(SCAN_DIR)/$(BLOCK).v); \
	test -n "$$chains" || { echo "SCAN FAIL: no scan_in bus in $(SCAN_DIR)/$(BLOCK).v"; exit 1; }; \
	iverilog -g2012 -o $(SCAN_DIR)/scan.vvp -s scan_shift_tb -DBLOCK=$(BLOCK) -DCHAINS=$$((chains + 1)) \
	  tests/scan_shift_tb.sv $(SCAN_DIR)/$(BLOCK).v $(SCAN_MACROS_$(BLOCK)) tb/models/fakeram_256x64.v \
	  $$(printf -- '-l %s ' $(SCAN_DIR)/cells/*.v) > $(SCAN_DIR)/build.log 2>&1 \
	  || { grep -v 'sorry:' $(SCAN_DIR)/build.log | head -30; exit 1; }
	timeout 1800 vvp -n $(SCAN_DIR)/scan.vvp $$(awk '/^chain/ { printf "+length%d=%d ", $$2, $$4 }' $(SCAN_DIR)/lengths.txt) \
	  > $(SCAN_DIR)/sim.log 2>&1 || { tail -20 $(SCAN_DIR)/sim.log; exit 1; }
	@grep -E '^(SCAN|chain)' $(SCAN_DIR)/sim.log
	@grep -qx 'SCAN PASS' $(SCAN_DIR)/sim.log && ! grep -q 'SCAN FAIL' $(SCAN_DIR)/sim.log

# TARGETS
# check-targets-BLOCK holds BLOCK's final database to the targets that the
# sign-off command does not judge, and the top's also to its floor plan
# check. TARGETS_ODB and TARGETS_PLACED_ODB name other databases, and
# IR_PART_REPORT and IR_TOP_REPORT other sign-off reports. None of them is a
# prerequisite, so that a check never starts a flow stage.
TARGETS_BLOCKS := spb_part spb
TARGETS_DIR = build/checks/targets/$(BLOCK)
TARGETS_ODB = build/$(BLOCK)/final/$(BLOCK).odb
TARGETS_PLACED_ODB = build/spb_part/placed.odb
TARGETS_FLOORPLAN_spb := scripts/check_floorplan_top.tcl
IR_PART_REPORT = build/signoff/spb_part/report.json
IR_TOP_REPORT = build/signoff/spb/report.json

.PHONY: $(addprefix check-targets-,$(TARGETS_BLOCKS)) check-ir-levels

$(addprefix check-targets-,$(TARGETS_BLOCKS)): BLOCK = $(patsubst check-targets-%,%,$@)

$(addprefix check-targets-,$(TARGETS_BLOCKS)):
	@rm -rf $(TARGETS_DIR)
	@mkdir -p $(TARGETS_DIR)
	@status=0; \
	env BLOCK=$(BLOCK) ODB=$(TARGETS_ODB) PLACED_ODB=$(TARGETS_PLACED_ODB) \
	  openroad -no_init -exit scripts/check_targets.tcl > $(TARGETS_DIR)/targets.log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL|INFO|TARGET CHECK)' $(TARGETS_DIR)/targets.log; \
	grep -qx 'TARGET CHECK PASS' $(TARGETS_DIR)/targets.log || { grep -E '^(\[ERROR|Error)' $(TARGETS_DIR)/targets.log; status=1; }; \
	if [ -n "$(TARGETS_FLOORPLAN_$(BLOCK))" ]; then \
	  env ODB=$(TARGETS_ODB) openroad -no_init -exit $(TARGETS_FLOORPLAN_$(BLOCK)) > $(TARGETS_DIR)/floorplan.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|INFO|FLOOR PLAN)' $(TARGETS_DIR)/floorplan.log; \
	  grep -qx 'FLOOR PLAN CHECK PASS' $(TARGETS_DIR)/floorplan.log || { grep -E '^(\[ERROR|Error)' $(TARGETS_DIR)/floorplan.log; status=1; }; \
	fi; \
	exit $$status

check-ir-levels:
	env PART_REPORT=$(IR_PART_REPORT) TOP_REPORT=$(IR_TOP_REPORT) tclsh scripts/check_ir_levels.tcl

# THE METAL-FREE ECO'S GUARD
# check_flavour_only (flow/spb/eco_common.tcl) on the routed top with good
# and bad edits; it must stop on a moved, resized or new cell.
FLAVOUR_DB ?= build/spb/routed.odb
.PHONY: test-flavour-guard
test-flavour-guard:
	@mkdir -p build/checks
	@env FLAVOUR_DB=$(FLAVOUR_DB) openroad -no_init -exit tests/check_flavour_only.tcl > build/checks/flavour_guard.log 2>&1; \
	grep -E '^(PASS|FAIL|FLAVOUR GUARD)' build/checks/flavour_guard.log; \
	grep -qx 'FLAVOUR GUARD TEST PASS' build/checks/flavour_guard.log

# THE VIEWS' CONSTRAINT MARGINS
# raise_constraints and add_input_slew_limits (flow/common/view_margins.tcl)
# on small models: they must change exactly the named constraints and pins
# and stop on inputs that they can't rewrite.
.PHONY: test-view-margins
test-view-margins:
	@mkdir -p build/checks
	@tclsh tests/view_margins.tcl

# THE ROUTE'S DETOUR CHECK
# detoured_nets (flow/spb/eco_common.tcl), with which the top's route stage
# (flow/spb/route.tcl) stops before its detailed route (FLW-0609), on a
# routed database without
# detours (DETOUR_GOOD) and on one with them (DETOUR_BAD, at least
# DETOUR_BAD_COUNT nets over 200 um beyond their pins).
DETOUR_GOOD ?= build/spb/routed.odb
DETOUR_BAD ?= build/spb/top-eco-6-eco.odb
DETOUR_BAD_COUNT ?= 63
.PHONY: test-detour-guard
test-detour-guard:
	@mkdir -p build/checks
	@env DETOUR_DB=$(DETOUR_GOOD) DETOUR_EXPECT=0 openroad -no_init -exit tests/check_detours.tcl > build/checks/detour_good.log 2>&1; \
	env DETOUR_DB=$(DETOUR_BAD) DETOUR_EXPECT=$(DETOUR_BAD_COUNT) openroad -no_init -exit tests/check_detours.tcl > build/checks/detour_bad.log 2>&1; \
	grep -hE '^[0-9]+ nets|^DETOUR' build/checks/detour_good.log build/checks/detour_bad.log; \
	grep -qx 'DETOUR GUARD TEST PASS' build/checks/detour_good.log && grep -qx 'DETOUR GUARD TEST PASS' build/checks/detour_bad.log

# CONGESTION MAP
# The guides of CONGESTION_ODB drawn by scripts/congestion_map.py, with the
# router markers of CONGESTION_MARKERS, a detailed route report, if given.
CONGESTION_ODB ?= build/spb/routed.odb
CONGESTION_MARKERS ?=
CONGESTION_DIR := build/checks/congestion
.PHONY: congestion-map
congestion-map:
	@mkdir -p $(CONGESTION_DIR)
	env ODB=$(CONGESTION_ODB) OUT=$(CONGESTION_DIR)/guides.tsv openroad -no_init -exit scripts/congestion_map.tcl \
	  > $(CONGESTION_DIR)/guides.log 2>&1 || { tail -5 $(CONGESTION_DIR)/guides.log; exit 1; }
	python3 scripts/congestion_map.py $(CONGESTION_DIR)/guides.tsv $(CONGESTION_DIR)/guides.log \
	  $(CONGESTION_DIR)/map.png $(CONGESTION_MARKERS)
