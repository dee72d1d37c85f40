# IMPLEMENTATION FLOW
# Every stage of a block writes build/BLOCK/STAGE.inputs, a list of hashes of
# what it reads. The file is rewritten only when a hash changes, and the
# stage's output depends on it, so a stage reruns when the content of an
# input changes and never for a new date alone.

BLOCKS := spb_part spb

design_files = $(shell jq -r '.files[]' designs/$(1).json)
design_sdc = $(shell jq -r '.flow.sdc[]' designs/$(1).json)
constraint_files = $(call design_sdc,$(1)) $(wildcard constraints/*.tcl)

COMMON := flow/common/asap7.tcl flow/common/load.tcl flow/common/checks.tcl
SYNTH_SCRIPTS := flow/common/synth.tcl flow/common/asap7.tcl
FLOORPLAN_SCRIPTS := $(COMMON) flow/common/floorplan.tcl flow/common/scan.tcl \
  flow/common/pins.tcl flow/common/pdn.tcl
PLACE_SCRIPTS := $(COMMON) flow/common/place.tcl flow/common/scan.tcl flow/common/scan_timing.tcl

PART_PLACED_ODB := build/spb_part/placed.odb
TOP_SYNTH_NETLIST := build/spb/synth.v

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
build/$(1)/floorplan.inputs: build/$(1)/synth.v FORCE
	$$(call inputs,build/$(1)/synth.v build/$(1)/synchronizers.txt $(FLOORPLAN_SCRIPTS) \
	  flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl $(call constraint_files,$(1)))

build/$(1)/floorplan.odb: build/$(1)/floorplan.inputs
	$$(call run,floorplan,openroad -no_init -exit flow/common/floorplan.tcl)
	@mv $$@.tmp $$@

# PLACEMENT
build/$(1)/place.inputs: build/$(1)/floorplan.odb FORCE
	$$(call inputs,build/$(1)/floorplan.odb $(PLACE_SCRIPTS) flow/$(1)/setup.tcl \
	  $(call constraint_files,$(1)))

build/$(1)/placed.odb: build/$(1)/place.inputs
	$$(call run,place,openroad -no_init -exit flow/common/place.tcl)
	@mv $$@.tmp $$@

.PHONY: synth-$(1) floorplan-$(1) place-$(1)
synth-$(1): build/$(1)/synth.v
floorplan-$(1): build/$(1)/floorplan.odb
place-$(1): build/$(1)/placed.odb
endef

$(foreach block,$(BLOCKS),$(eval $(call block_rules,$(block))))

# FLOOR PLAN CHECK
.PHONY: check-floorplan
check-floorplan: $(PART_PLACED_ODB)
	openroad -no_init -exit scripts/check_floorplan.tcl \
	  > build/spb_part/logs/check_floorplan.log 2>&1 || { cat build/spb_part/logs/check_floorplan.log; exit 1; }
	@grep -E '^(PASS|FAIL|FLOOR PLAN)' build/spb_part/logs/check_floorplan.log
