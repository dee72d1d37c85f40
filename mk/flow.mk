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
# block since a route repeats exactly only at the same count. `make signoff`
# routes the partition beside the top's stages, and the partition's route is
# the longer of the two. Its multi-threaded passes end before the top's hold
# stage does, and its later guide passes run on one thread, so the two
# routes share this machine's 15 cores with 12 for the partition and 9 for
# the top.
ROUTE_THREADS_spb_part ?= 12
ROUTE_THREADS_spb ?= 9

# The stage that each block finishes from. The partition finishes from its
# metal-free ECO (flow/common/vt_eco.tcl) on its routed database: with its
# port buffers beside their pins, the route alone missed setup by 4.1 ps
# (part-route-4), and the ECO's 48 swaps signed off (part-route-5). The top
# is routed once, with every repair made before the route, and finishes from
# its metal-free ECO (flow/spb/vt_eco.tcl, flow/spb/vt_eco_shift.tcl), which
# swaps threshold flavours on the database that VT_FROM_spb names.
# FINISH_FROM=routed or vt_eco on the command line names one for both.
FINISH_FROM_spb_part := vt_eco
FINISH_FROM_spb := vt_eco_shift
VT_FROM_spb ?= routed
finish_from = $(or $(FINISH_FROM),$(FINISH_FROM_$(1)))

PART_PLACED_ODB := build/spb_part/placed.odb

# The top is placed and routed on the partition's early views
# (build/spb_part/early): the abstract of its floor plan and timing views of
# its global route, so that the top is built while the partition routes.
# The stages after the route, and sign-off, read the final views, whose
# abstract must be the early one (HAND-OFF VIEWS below).
PART_EARLY := build/spb_part/early
PART_VIEWS := build/spb_part/views
VIEW_TARGET_spb := $(PART_EARLY)/spb_part.lef $(foreach corner,slow fast typical,$(PART_EARLY)/spb_part_$(corner).lib)
VIEW_LEF_spb := $(PART_EARLY)/spb_part.lef
VIEW_PRE_spb := $(VIEW_TARGET_spb)
VIEW_FILES_spb := $(PART_VIEWS)/spb_part.lef $(foreach corner,slow fast typical,$(PART_VIEWS)/spb_part_$(corner).lib)
PRE_ENV_spb := env PART_VIEWS=$(PART_EARLY)
EARLY_CHECK_spb_part := $(PART_EARLY)/spb_part.lef
TOP_SYNTH_NETLIST := build/spb/synth.v

# The top's global route buffers its partitions' pins (flow/spb/part_pins.tcl)
# and its long input ports (flow/spb/port_buffers.tcl).
GRT_SCRIPTS_spb := flow/spb/part_pins.tcl flow/spb/port_buffers.tcl flow/spb/eco_common.tcl
ROUTE_SCRIPTS_spb := flow/spb/eco_common.tcl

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
	$$(call run,floorplan,$(PRE_ENV_$(1)) openroad -no_init -exit flow/common/floorplan.tcl)
	@mv $$@.tmp $$@

# PLACEMENT
build/$(1)/place.inputs: build/$(1)/floorplan.odb FORCE
	$$(call inputs,build/$(1)/floorplan.odb $(call place_scripts,$(1)) flow/$(1)/setup.tcl \
	  $(call constraint_files,$(1)) $(VIEW_PRE_$(1)))

build/$(1)/placed.odb: build/$(1)/place.inputs
	$$(call run,place,$(PRE_ENV_$(1)) openroad -no_init -exit $(call stage_script,$(1),place))
	@mv $$@.tmp $$@

# CLOCK TREE
build/$(1)/cts.inputs: build/$(1)/placed.odb FORCE
	$$(call inputs,build/$(1)/placed.odb $(call cts_scripts,$(1)) flow/$(1)/setup.tcl \
	  $(call constraint_files,$(1)) $(VIEW_PRE_$(1)))

build/$(1)/cts.odb: build/$(1)/cts.inputs
	$$(call run,cts,$(PRE_ENV_$(1)) openroad -no_init -exit $(call stage_script,$(1),cts))
	@mv $$@.tmp $$@

# GLOBAL ROUTE
build/$(1)/global_route.inputs: build/$(1)/cts.odb FORCE
	$$(call inputs,build/$(1)/cts.odb $(call cts_scripts,$(1)) $(call stage_script,$(1),global_route) \
	  $(GRT_SCRIPTS_$(1)) flow/$(1)/setup.tcl $(call constraint_files,$(1)) $(VIEW_PRE_$(1)))

build/$(1)/global_route.odb: build/$(1)/global_route.inputs
	$$(call run,global_route,$(PRE_ENV_$(1)) openroad -no_init -exit $(call stage_script,$(1),global_route))
	@mv $$@.tmp $$@

# DETAILED ROUTE
build/$(1)/route.inputs: build/$(1)/$(ROUTE_FROM_$(1)).odb FORCE
	$$(call inputs,build/$(1)/$(ROUTE_FROM_$(1)).odb $(call cts_scripts,$(1)) $(call stage_script,$(1),route) \
	  $(ROUTE_SCRIPTS_$(1)) flow/$(1)/setup.tcl $(call constraint_files,$(1)) $(VIEW_PRE_$(1)))

build/$(1)/routed.odb: build/$(1)/route.inputs
	$$(call run,route,$(or $(PRE_ENV_$(1)),env) THREADS=$(ROUTE_THREADS_$(1)) openroad -no_init -exit $(call stage_script,$(1),route))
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
# A partition whose top was built on its early views must give the same
# abstract at the end (EARLY_CHECK below).
build/$(1)/views.inputs: build/$(1)/final/$(1).odb FORCE
	$$(call inputs,build/$(1)/final/$(1).odb build/$(1)/final/$(1).spef $(call stage_script,$(1),views) \
	  $(call stage_script,$(1),abstract) $(COMMON) flow/$(1)/setup.tcl $(call constraint_files,$(1)) $(VIEW_FILES_$(1)))

build/$(1)/views/constraints.done: build/$(1)/views.inputs
	@mkdir -p $$(@D)/constraints $$(@D)/logs
	@for file in constraints/*; do sed '/^set_driving_cell/d' $$$$file > $$(@D)/$$$$file; done
	@touch $$@

build/$(1)/views/$(1)_%.lib: build/$(1)/views/constraints.done
	$$(call run,views_$$*,env CORNER=$$* VIEW_DB=build/$(1)/final/$(1).odb VIEW_SPEF=build/$(1)/final/$(1).spef \
	  VIEW_DIR=$$(@D) openroad -no_init -exit $(call stage_script,$(1),views))

build/$(1)/views/$(1).lef: $(foreach corner,slow fast typical,build/$(1)/views/$(1)_$(corner).lib) $(EARLY_CHECK_$(1))
	$$(call run,abstract,env ABSTRACT_DB=build/$(1)/final/$(1).odb ABSTRACT_LEF=$$@ \
	  openroad -no_init -exit $(call stage_script,$(1),abstract))
	$(if $(EARLY_CHECK_$(1)),@cmp -s $(EARLY_CHECK_$(1)) $$@.tmp || { \
	  echo "The final abstract differs from the early one ($(EARLY_CHECK_$(1))) that the top was placed and routed on."; \
	  diff $(EARLY_CHECK_$(1)) $$@.tmp | head -20; exit 1; })
	@mv $$@.tmp $$@

.PHONY: synth-$(1) floorplan-$(1) place-$(1) cts-$(1) global-route-$(1) route-$(1) finish-$(1) views-$(1)
synth-$(1): build/$(1)/synth.v
floorplan-$(1): build/$(1)/floorplan.odb
place-$(1): build/$(1)/placed.odb
cts-$(1): build/$(1)/cts.odb
global-route-$(1): build/$(1)/global_route.odb
route-$(1): build/$(1)/routed.odb
finish-$(1): build/$(1)/final/$(1).odb
views-$(1): build/$(1)/views/$(1).lef
endef

$(foreach block,$(BLOCKS),$(eval $(call block_rules,$(block))))

SHIFT_SDC_spb := constraints/spb_shift.sdc

# EXTRACTION
# A routed database's SPEF, from a session that writes no database, for the
# metal-free ECOs (flow/spb/extract.tcl): the top's routed.spef and the
# partition's. The top's reads the partition's final abstract
# (flow/spb/setup.tcl), the third argument: in release-4 the top's route
# ended before the partition's, and its extraction stopped on the missing
# file (ORD-0001).
define block_extract
build/$(1)/extract_$(2).inputs: build/$(1)/$(2).odb $(3) FORCE
	$$(call inputs,build/$(1)/$(2).odb $(3) flow/spb/extract.tcl flow/common/asap7.tcl flow/common/load.tcl flow/$(1)/setup.tcl)

build/$(1)/$(2).spef: build/$(1)/extract_$(2).inputs
	$$(call run,extract_$(2),env EXTRACT_FROM=$(2) openroad -no_init -exit flow/spb/extract.tcl)
	@mv $$@.tmp $$@
endef
$(eval $(call block_extract,spb,routed,$(PART_VIEWS)/spb_part.lef))
$(eval $(call block_extract,spb_part,routed,))

# EARLY PARTITION VIEWS
# The abstract of the partition's floor plan and timing views of its global
# route, one corner a session as for the final views. These views are padded
# to the port budgets (flow/common/views.tcl).
$(PART_EARLY)/abstract.inputs: build/spb_part/floorplan.odb FORCE
	$(call inputs,build/spb_part/floorplan.odb flow/common/abstract.tcl $(COMMON) flow/spb_part/setup.tcl)

$(PART_EARLY)/spb_part.lef: BLOCK := spb_part
$(PART_EARLY)/spb_part.lef: export BLOCK := spb_part
$(PART_EARLY)/spb_part.lef: export OUT_DIR := build/spb_part
$(PART_EARLY)/spb_part.lef: $(PART_EARLY)/abstract.inputs
	$(call run,abstract,env ABSTRACT_DB=build/spb_part/floorplan.odb ABSTRACT_LEF=$@ \
	  openroad -no_init -exit flow/common/abstract.tcl)
	@mv $@.tmp $@

$(PART_EARLY)/inputs: build/spb_part/global_route.odb FORCE
	$(call inputs,build/spb_part/global_route.odb flow/common/views.tcl flow/common/view_margins.tcl $(COMMON) \
	  flow/spb_part/setup.tcl $(call constraint_files,spb_part))

$(PART_EARLY)/constraints.done: $(PART_EARLY)/inputs
	@mkdir -p $(@D)/constraints $(@D)/logs
	@for file in constraints/*; do sed '/^set_driving_cell/d' $$file > $(@D)/$$file; done
	@touch $@

$(PART_EARLY)/spb_part_%.lib: export BLOCK := spb_part
$(PART_EARLY)/spb_part_%.lib: export OUT_DIR := build/spb_part
$(PART_EARLY)/spb_part_%.lib: export SDC := $(call design_sdc,spb_part)
$(PART_EARLY)/spb_part_%.lib: $(PART_EARLY)/constraints.done
	$(call run,views_$*,env CORNER=$* VIEW_DB=build/spb_part/global_route.odb VIEW_SPEF= VIEW_DIR=$(@D) VIEW_BUDGET_PADS=1 \
	  openroad -no_init -exit flow/common/views.tcl)

.PHONY: early-views-spb_part
early-views-spb_part: $(VIEW_TARGET_spb)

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
build/spb/vt_eco.inputs: build/spb/$(VT_FROM_spb).odb build/spb/$(VT_FROM_spb).spef $(VIEW_FILES_spb) FORCE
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

# TOP HOLD
# Hold is repaired with one corner loaded a session, as sign-off times it,
# on the global route (flow/spb/hold.tcl): the functional mode at SS with
# slew and setup, then at FF, then shift mode at SS and at FF; a session at
# SS buffers the partition pins that came out slow again, and a last one
# repairs slew and setup again, and no hold.
# HOLD_START with HOLD_SESSIONS resumes the stage from a session's database
# (HOLD_START=hold_shift_slow HOLD_SESSIONS="shift_fast pins_slow slew_slow").
HOLD_SESSIONS ?= func_slow func_fast shift_slow shift_fast pins_slow slew_slow
HOLD_START ?= global_route
build/spb/hold.inputs: build/spb/global_route.odb FORCE
	$(call inputs,build/spb/global_route.odb $(call cts_scripts,spb) flow/spb/hold.tcl flow/spb/eco_common.tcl flow/spb/part_pins.tcl \
	  flow/spb/setup.tcl $(call constraint_files,spb) $(SHIFT_SDC_spb) $(call sdc_sourced,$(SHIFT_SDC_spb)) $(VIEW_PRE_spb))

build/spb/hold.odb: build/spb/hold.inputs
	@from=build/spb/$(HOLD_START).odb; \
	for session in $(HOLD_SESSIONS); do \
	  echo "hold_$$session spb"; \
	  /usr/bin/time -f "hold_$$session spb: %e s, %M kB" -o $(@D)/logs/hold_$$session.time \
	    $(PRE_ENV_spb) MODE=$${session%_*} CORNER=$${session#*_} SHIFT_SDC=$(SHIFT_SDC_spb) HOLD_FROM=$$from \
	    HOLD_TO=build/spb/hold_$$session.odb openroad -no_init -exit flow/spb/hold.tcl \
	    > $(@D)/logs/hold_$$session.log 2>&1 || { tail -25 $(@D)/logs/hold_$$session.log; exit 1; }; \
	  cat $(@D)/logs/hold_$$session.time; \
	  from=build/spb/hold_$$session.odb; \
	done; \
	cp $$from $@.tmp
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
