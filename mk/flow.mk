# IMPLEMENTATION FLOW
# Every stage of a block writes build/BLOCK/STAGE.inputs, a list of hashes of
# what it reads. The file is rewritten only when a hash changes, and the
# stage's output depends on it, so a stage reruns when the content of an
# input changes and never for a new date alone.

BLOCKS := spb_part spb

design_files = $(shell jq -r '.files[]' designs/$(1).json)
design_sdc = $(shell jq -r '.flow.sdc[]' designs/$(1).json)
# A block's constraints are its SDC files and the Tcl files that they source.
sdc_sourced = $(sort $(shell sed -n 's/^source .*] \(spb_[a-z_]*\.tcl\)]$$/constraints\/\1/p' $(1)))
constraint_files = $(call design_sdc,$(1)) $(call sdc_sourced,$(call design_sdc,$(1)))

# A block's own stage script, flow/BLOCK/STAGE.tcl, takes the place of the
# common one, and so does flow/BLOCK/stream.py.
stage_script = $(firstword $(wildcard flow/$(1)/$(2).tcl) flow/common/$(2).tcl)
stream_script = $(firstword $(wildcard flow/$(1)/stream.py) flow/common/stream.py)

COMMON := flow/common/asap7.tcl flow/common/load.tcl flow/common/checks.tcl
SYNTH_SCRIPTS := flow/common/synth.tcl flow/common/asap7.tcl
floorplan_scripts = $(COMMON) flow/common/floorplan.tcl flow/common/scan.tcl \
  flow/common/pins.tcl flow/common/pdn.tcl
place_scripts = $(COMMON) $(call stage_script,$(1),place) flow/common/scan.tcl flow/common/scan_timing.tcl
cts_scripts = $(COMMON) $(call stage_script,$(1),cts) flow/common/reports.tcl flow/common/scan_timing.tcl

# Detailed routing is the one long run, so it takes more threads, pinned per
# block since a route repeats exactly only at the same count: the partition's
# records were routed at 8, and the top's from top-drt-5 on at 12, which
# leaves this machine's 15 cores a little room beside one run.
ROUTE_THREADS_spb_part ?= 8
ROUTE_THREADS_spb ?= 12

# The stage that each block finishes from. The partition finishes from its
# metal-free ECO (flow/common/vt_eco.tcl) on its routed database: with its
# port buffers beside their pins, the route alone missed setup by 4.1 ps
# (part-route-4), and the ECO's 48 swaps signed off (part-route-5). The top
# finishes from its metal-free ECO (flow/spb/vt_eco.tcl,
# flow/spb/vt_eco_shift.tcl), which swaps threshold flavours on the database
# that VT_FROM_spb names: by default the ECO's closing session (eco_fix,
# flow/spb/eco_fix.tcl), which repairs shift-mode hold at FF and routes on
# from the full ECO's wires (eco, flow/spb/eco.tcl, partition pin buffers
# and a route of its own) until no marker is left (top-eco-10); VT_FROM_spb=eco
# names the full ECO itself, and VT_FROM_spb=routed the route stage's
# database (top-vt-6).
# FINISH_FROM=routed, eco or vt_eco_shift on the command line names one for both.
FINISH_FROM_spb_part := vt_eco
FINISH_FROM_spb := vt_eco_shift
VT_FROM_spb ?= eco_fix
finish_from = $(or $(FINISH_FROM),$(FINISH_FROM_$(1)))

PART_PLACED_ODB := build/spb_part/placed.odb

# The top reads the hardened partition's views, and every top stage reruns
# when they change.
# Placement and routing follow the partition's abstract. Its timing views
# feed the ECO and everything after it, which repair against the latest ones,
# so that a partition ECO that leaves the abstract alone reruns only those.
VIEW_TARGET_spb := build/spb_part/views/spb_part.lef
VIEW_LEF_spb := build/spb_part/views/spb_part.lef
VIEW_FILES_spb := build/spb_part/views/spb_part.lef $(foreach corner,slow fast typical,build/spb_part/views/spb_part_$(corner).lib)
TOP_SYNTH_NETLIST := build/spb/synth.v

# The top's ECO buffers its partitions' pins (flow/spb/part_pins.tcl) and
# its long input ports (flow/spb/port_buffers.tcl),
# and starts from its shift-mode hold session (TOP ECO below), which hands it
# the nets to route; it routes the route stage's last markers' nets again.
ECO_SCRIPTS_spb := flow/spb/part_pins.tcl flow/spb/port_buffers.tcl flow/spb/eco_common.tcl
ECO_FROM_spb_part := routed
ECO_FROM_spb := eco_shift
ECO_READS_spb := build/spb/eco_shift_nets.txt build/spb/reports/route_drc.rpt build/spb/routed.spef

# The top's detailed route starts from its hold stage, the partition's from
# its global route.
ROUTE_FROM_spb_part := global_route
ROUTE_FROM_spb := hold

# $(call inputs,FILES) writes the target's hash list, keeping its date when
# nothing changed.
define inputs
	@mkdir -p $(@D)/logs $(@D)/reports
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(call run,STAGE,COMMAND) runs one tool with its log and run time under
# build/BLOCK/logs, and shows the end of the log when the tool fails.
define run
	@echo "$(1) $(BLOCK)"
	@/usr/bin/time -f "$(1) $(BLOCK): %e s, %M kB" -o $(@D)/logs/$(1).time \
	  $(2) > $(@D)/logs/$(1).log 2>&1 || { tail -25 $(@D)/logs/$(1).log; exit 1; }
	@cat $(@D)/logs/$(1).time
endef

define block_rules
build/$(1)/%: BLOCK := $(1)
build/$(1)/%: export BLOCK := $(1)
build/$(1)/%: export OUT_DIR := build/$(1)
build/$(1)/%: export SDC := $(call design_sdc,$(1))

# SYNTHESIS
build/$(1)/synth.inputs: FORCE
	$$(call inputs,$(SYNTH_SCRIPTS) flow/$(1)/setup.tcl designs/$(1).json $(call design_files,$(1)))

build/$(1)/synth.v: build/$(1)/synth.inputs
	$$(call run,synth,env RTL_FILES="$(call design_files,$(1))" yosys -c flow/common/synth.tcl)
	@mv $$@.tmp $$@

# FLOOR PLAN
build/$(1)/floorplan.inputs: build/$(1)/synth.v $(VIEW_TARGET_$(1)) FORCE
	$$(call inputs,build/$(1)/synth.v build/$(1)/synchronizers.txt $(call floorplan_scripts,$(1)) \
	  flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl $(call constraint_files,$(1)) $(VIEW_LEF_$(1)))

build/$(1)/floorplan.odb: build/$(1)/floorplan.inputs
	$$(call run,floorplan,openroad -no_init -exit flow/common/floorplan.tcl)
	@mv $$@.tmp $$@

# PLACEMENT
build/$(1)/place.inputs: build/$(1)/floorplan.odb FORCE
	$$(call inputs,build/$(1)/floorplan.odb $(call place_scripts,$(1)) flow/$(1)/setup.tcl \
	  $(call constraint_files,$(1)) $(VIEW_LEF_$(1)))

build/$(1)/placed.odb: build/$(1)/place.inputs
	$$(call run,place,openroad -no_init -exit $(call stage_script,$(1),place))
	@mv $$@.tmp $$@

# CLOCK TREE
build/$(1)/cts.inputs: build/$(1)/placed.odb FORCE
	$$(call inputs,build/$(1)/placed.odb $(call cts_scripts,$(1)) flow/$(1)/setup.tcl \
	  $(call constraint_files,$(1)) $(VIEW_LEF_$(1)))

build/$(1)/cts.odb: build/$(1)/cts.inputs
	$$(call run,cts,openroad -no_init -exit $(call stage_script,$(1),cts))
	@mv $$@.tmp $$@

# GLOBAL ROUTE
build/$(1)/global_route.inputs: build/$(1)/cts.odb FORCE
	$$(call inputs,build/$(1)/cts.odb $(call cts_scripts,$(1)) $(call stage_script,$(1),global_route) \
	  flow/$(1)/setup.tcl $(call constraint_files,$(1)) $(VIEW_LEF_$(1)))

build/$(1)/global_route.odb: build/$(1)/global_route.inputs
	$$(call run,global_route,openroad -no_init -exit $(call stage_script,$(1),global_route))
	@mv $$@.tmp $$@

# DETAILED ROUTE
build/$(1)/route.inputs: build/$(1)/$(ROUTE_FROM_$(1)).odb FORCE
	$$(call inputs,build/$(1)/$(ROUTE_FROM_$(1)).odb $(call cts_scripts,$(1)) $(call stage_script,$(1),route) \
	  flow/$(1)/setup.tcl $(call constraint_files,$(1)) $(VIEW_LEF_$(1)))

build/$(1)/routed.odb: build/$(1)/route.inputs
	$$(call run,route,env THREADS=$(ROUTE_THREADS_$(1)) openroad -no_init -exit $(call stage_script,$(1),route))
	@mv $$@.tmp $$@

# ECO
# Repair on the extracted routed database, then an incremental route.
build/$(1)/eco.inputs: build/$(1)/$(ECO_FROM_$(1)).odb FORCE
	$$(call inputs,build/$(1)/$(ECO_FROM_$(1)).odb $(ECO_READS_$(1)) $(call cts_scripts,$(1)) $(call stage_script,$(1),eco) \
	  $(ECO_SCRIPTS_$(1)) flow/$(1)/setup.tcl $(call constraint_files,$(1)) $(VIEW_FILES_$(1)))

build/$(1)/eco.odb: build/$(1)/eco.inputs
	$$(call run,eco,env THREADS=$(ROUTE_THREADS_$(1)) openroad -no_init -exit $(call stage_script,$(1),eco))
	@mv $$@.tmp $$@

# FILL, DATABASE AND STREAM
# From the stage that finish_from names.
build/$(1)/finish.inputs: build/$(1)/$(call finish_from,$(1)).odb FORCE
	$$(call inputs,build/$(1)/$(call finish_from,$(1)).odb $(call cts_scripts,$(1)) $(call stage_script,$(1),finish) \
	  $(call stream_script,$(1)) flow/common/image.py flow/$(1)/setup.tcl $(call constraint_files,$(1)) $(VIEW_FILES_$(1)))

build/$(1)/final/$(1).odb: build/$(1)/finish.inputs
	@mkdir -p $$(@D)/logs
	$$(call run,finish,env FINISH_FROM=$(call finish_from,$(1)) openroad -no_init -exit $(call stage_script,$(1),finish))
	$$(call run,stream,klayout -zz -rd out_dir=build/$(1) -rd design=$(1) -r $(call stream_script,$(1)))
	$$(call run,image,klayout -zz -rd out_dir=build/$(1) -rd design=$(1) -r flow/common/image.py)
	@mv $$@.tmp $$@

# HAND-OFF VIEWS
# Each Liberty view is written in a session with its corner alone, from the
# SDC without its driving cells, which would otherwise count into every arc.
build/$(1)/views.inputs: build/$(1)/final/$(1).odb FORCE
	$$(call inputs,build/$(1)/final/$(1).odb $(call stage_script,$(1),views) $(call stage_script,$(1),abstract) $(COMMON) \
	  flow/$(1)/setup.tcl $(call constraint_files,$(1)) $(VIEW_FILES_$(1)))

build/$(1)/views/$(1).lef: build/$(1)/views.inputs
	@mkdir -p $$(@D)/constraints $$(@D)/logs
	@for file in constraints/*; do sed '/^set_driving_cell/d' $$$$file > $$(@D)/$$$$file; done
	$$(call run,views_slow,env CORNER=slow openroad -no_init -exit $(call stage_script,$(1),views))
	$$(call run,views_fast,env CORNER=fast openroad -no_init -exit $(call stage_script,$(1),views))
	$$(call run,views_typical,env CORNER=typical openroad -no_init -exit $(call stage_script,$(1),views))
	$$(call run,abstract,openroad -no_init -exit $(call stage_script,$(1),abstract))
	@mv $$@.tmp $$@

.PHONY: synth-$(1) floorplan-$(1) place-$(1) cts-$(1) global-route-$(1) route-$(1) eco-$(1) finish-$(1) views-$(1)
synth-$(1): build/$(1)/synth.v
floorplan-$(1): build/$(1)/floorplan.odb
place-$(1): build/$(1)/placed.odb
cts-$(1): build/$(1)/cts.odb
global-route-$(1): build/$(1)/global_route.odb
route-$(1): build/$(1)/routed.odb
eco-$(1): build/$(1)/eco.odb
finish-$(1): build/$(1)/final/$(1).odb
views-$(1): build/$(1)/views/$(1).lef
endef

$(foreach block,$(BLOCKS),$(eval $(call block_rules,$(block))))

SHIFT_SDC_spb := constraints/spb_shift.sdc

# EXTRACTION
# A routed database's SPEF, from a session that writes no database, for the
# ECO stages (flow/spb/extract.tcl, which the partition's metal-free ECO
# shares): the top's routed.spef and eco.spef, and the partition's
# routed.spef.
define block_extract
build/$(1)/extract_$(2).inputs: build/$(1)/$(2).odb FORCE
	$$(call inputs,build/$(1)/$(2).odb flow/spb/extract.tcl flow/common/asap7.tcl flow/common/load.tcl flow/$(1)/setup.tcl)

build/$(1)/$(2).spef: build/$(1)/extract_$(2).inputs
	$$(call run,extract_$(2),env EXTRACT_FROM=$(2) openroad -no_init -exit flow/spb/extract.tcl)
	@mv $$@.tmp $$@
endef
$(eval $(call block_extract,spb,routed))
$(eval $(call block_extract,spb,eco))
$(eval $(call block_extract,spb,eco_fix))
$(eval $(call block_extract,spb_part,routed))

# PARTITION METAL-FREE ECO
# Threshold flavour swaps on the partition's routed database, with no cell
# added or moved (flow/common/vt_eco.tcl).
build/spb_part/vt_eco.inputs: build/spb_part/routed.odb build/spb_part/routed.spef FORCE
	$(call inputs,build/spb_part/routed.odb build/spb_part/routed.spef $(call cts_scripts,spb_part) flow/common/vt_eco.tcl \
	  flow/spb/eco_common.tcl flow/spb_part/setup.tcl $(call constraint_files,spb_part))

build/spb_part/vt_eco.odb: build/spb_part/vt_eco.inputs
	$(call run,vt_eco,openroad -no_init -exit flow/common/vt_eco.tcl)
	@mv $@.tmp $@

.PHONY: vt-eco-spb_part
vt-eco-spb_part: build/spb_part/vt_eco.odb

# TOP METAL-FREE ECO
# Threshold flavour swaps on the database that VT_FROM_spb names, with no
# cell added or moved (flow/spb/vt_eco.tcl).
build/spb/vt_eco.inputs: build/spb/$(VT_FROM_spb).odb build/spb/$(VT_FROM_spb).spef FORCE
	$(call inputs,build/spb/$(VT_FROM_spb).odb build/spb/$(VT_FROM_spb).spef $(call cts_scripts,spb) flow/spb/vt_eco.tcl flow/spb/eco_common.tcl \
	  flow/spb/setup.tcl $(call constraint_files,spb) $(VIEW_FILES_spb))

build/spb/vt_eco.odb: build/spb/vt_eco.inputs
	$(call run,vt_eco,env VT_FROM=$(VT_FROM_spb) openroad -no_init -exit flow/spb/vt_eco.tcl)
	@mv $@.tmp $@

# Its second session brings the capture clock of shift-mode hold misses
# earlier, again by flavour alone (flow/spb/vt_eco_shift.tcl).
build/spb/vt_eco_shift.inputs: build/spb/vt_eco.odb build/spb/$(VT_FROM_spb).spef FORCE
	$(call inputs,build/spb/vt_eco.odb build/spb/$(VT_FROM_spb).spef $(call cts_scripts,spb) flow/spb/vt_eco_shift.tcl flow/spb/eco_common.tcl \
	  flow/spb/setup.tcl $(SHIFT_SDC_spb) $(call sdc_sourced,$(SHIFT_SDC_spb)) $(VIEW_FILES_spb))

build/spb/vt_eco_shift.odb: build/spb/vt_eco_shift.inputs
	$(call run,vt_eco_shift,env VT_FROM=$(VT_FROM_spb) SHIFT_SDC=$(SHIFT_SDC_spb) openroad -no_init -exit flow/spb/vt_eco_shift.tcl)
	@mv $@.tmp $@

.PHONY: vt-eco-spb
vt-eco-spb: build/spb/vt_eco_shift.odb

# TOP ECO
# Hold in shift mode is repaired on the routed database with the shift SDC
# loaded, ahead of the functional ECO, which routes both sessions' changes
# (flow/spb/eco_shift.tcl).
build/spb/eco_shift.inputs: build/spb/routed.odb build/spb/routed.spef FORCE
	$(call inputs,build/spb/routed.odb build/spb/routed.spef $(call cts_scripts,spb) flow/spb/eco_shift.tcl flow/spb/eco_common.tcl \
	  flow/spb/setup.tcl $(SHIFT_SDC_spb) $(call sdc_sourced,$(SHIFT_SDC_spb)) $(VIEW_FILES_spb))

build/spb/eco_shift.odb: build/spb/eco_shift.inputs
	$(call run,eco_shift,env SHIFT_SDC=$(SHIFT_SDC_spb) openroad -no_init -exit flow/spb/eco_shift.tcl)
	@mv $@.tmp $@

build/spb/eco_shift_nets.txt: build/spb/eco_shift.odb

# TOP ECO, CLOSING SESSION
# Shift-mode hold at FF, timed with that corner alone, and a detailed route
# from the routed ECO's wires until its markers are gone (flow/spb/eco_fix.tcl).
build/spb/eco_fix.inputs: build/spb/eco.odb build/spb/eco.spef FORCE
	$(call inputs,build/spb/eco.odb build/spb/eco.spef build/spb/reports/eco_drc.rpt $(call cts_scripts,spb) \
	  flow/spb/eco_fix.tcl flow/spb/eco_common.tcl flow/spb/setup.tcl $(SHIFT_SDC_spb) $(call sdc_sourced,$(SHIFT_SDC_spb)) \
	  $(VIEW_FILES_spb))

build/spb/eco_fix.odb: build/spb/eco_fix.inputs
	$(call run,eco_fix,env THREADS=$(ROUTE_THREADS_spb) SHIFT_SDC=$(SHIFT_SDC_spb) openroad -no_init -exit flow/spb/eco_fix.tcl)
	@mv $@.tmp $@

.PHONY: eco-fix-spb
eco-fix-spb: build/spb/eco_fix.odb

# TOP HOLD
# Hold from core_clk into axi_clk is repaired with one corner loaded a
# session, slow first, on the global route (flow/spb/setup.tcl).
build/spb/hold.inputs: build/spb/global_route.odb FORCE
	$(call inputs,build/spb/global_route.odb $(call cts_scripts,spb) flow/spb/hold.tcl \
	  flow/spb/setup.tcl $(call constraint_files,spb) $(VIEW_FILES_spb))

build/spb/hold.odb: build/spb/hold.inputs
	$(call run,hold_slow,env CORNER=slow HOLD_FROM=build/spb/global_route.odb HOLD_TO=build/spb/hold_slow.odb \
	  openroad -no_init -exit flow/spb/hold.tcl)
	$(call run,hold_fast,env CORNER=fast HOLD_FROM=build/spb/hold_slow.odb HOLD_TO=$@.tmp \
	  openroad -no_init -exit flow/spb/hold.tcl)
	@mv $@.tmp $@

.PHONY: hold-spb
hold-spb: build/spb/hold.odb

# ROUTE PROBE
# Routes only the nets on the partition pins beside a core M6 strap, on the
# clock-tree database (scripts/route_probe.tcl).
.PHONY: probe-spb
probe-spb: build/spb/cts.odb
	@mkdir -p build/spb/logs
	env PROBE_DB=build/spb/cts.odb PROBE_OUT=build/spb/probe openroad -no_init -exit scripts/route_probe.tcl \
	  > build/spb/logs/probe.log 2>&1 || { tail -5 build/spb/logs/probe.log; exit 1; }
	@grep -E '^PROBE' build/spb/logs/probe.log

# FLOOR PLAN CHECK
.PHONY: check-floorplan
check-floorplan: $(PART_PLACED_ODB)
	openroad -no_init -exit scripts/check_floorplan.tcl \
	  > build/spb_part/logs/check_floorplan.log 2>&1 || { cat build/spb_part/logs/check_floorplan.log; exit 1; }
	@grep -E '^(PASS|FAIL|FLOOR PLAN)' build/spb_part/logs/check_floorplan.log

.PHONY: check-floorplan-spb
check-floorplan-spb: build/spb/placed.odb
	openroad -no_init -exit scripts/check_floorplan_top.tcl \
	  > build/spb/logs/check_floorplan.log 2>&1 || { cat build/spb/logs/check_floorplan.log; exit 1; }
	@grep -E '^(PASS|FAIL|FLOOR PLAN)' build/spb/logs/check_floorplan.log
