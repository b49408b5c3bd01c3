# Westbury build

include tools/tools.mk

SHELL := /bin/bash
BUILD := build
HASH := $(BUILD)/hash
PLATFORM := $(FLOW_HOME)/platforms/asap7
export TMPDIR := /tmp

# RTL file lists, read from the design descriptions
RTL_ROOT ?= .
DESIGN_JSON ?= design.json
TILE_JSON ?= designs/westbury_tile.json
json_files = $(if $(wildcard $(1)),$(addprefix $(RTL_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))))

json_includes = $(if $(wildcard $(1)),$(addprefix $(RTL_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get("inc") or []))' $(1))))

# Content stamps: a stamp changes only when the file's content does
stamp = $(foreach file,$(1),$(HASH)/$(if $(filter /%,$(file)),abs$(file),$(file)).sha256)

$(HASH)/abs/%.sha256: /% FORCE
	@mkdir -p $(@D)
	@sha256sum $< | cut -c1-64 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(HASH)/%.sha256: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< | cut -c1-64 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

# Run a stage with its log and its time
# $(1) level, $(2) stage, $(3) command
define run_stage
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "[$(1)] $(2)"
	@start=$$(date +%s); \
	  if ! $(3) > $(BUILD)/$(1)/logs/$(2).log 2>&1; then \
	    tail -20 $(BUILD)/$(1)/logs/$(2).log; echo "[$(1)] $(2) failed, see $(BUILD)/$(1)/logs/$(2).log"; exit 1; \
	  fi; \
	  echo "$(2) $$(( $$(date +%s) - start )) s" >> $(BUILD)/$(1)/runtimes.txt
endef

FLOW_SCRIPTS := flow/common.tcl
SRAM_LEFS := $(PLATFORM)/lef/fakeram7_256x32.lef $(PLATFORM)/lef/fakeram7_64x256.lef
SRAM_LIBS := $(PLATFORM)/lib/NLDM/fakeram7_256x32.lib $(PLATFORM)/lib/NLDM/fakeram7_64x256.lib

# Settings of each level
westbury_tile_FILES = $(call json_files,$(TILE_JSON))
westbury_tile_DESIGN = $(TILE_JSON)
westbury_tile_INCLUDES = $(call json_includes,$(TILE_JSON))
westbury_tile_SYNTH_LIBS :=
westbury_tile_BLACKBOXES :=
westbury_tile_LEFS :=
westbury_tile_LIBS :=

westbury_FILES = $(call json_files,$(DESIGN_JSON))
westbury_DESIGN = $(DESIGN_JSON)
westbury_INCLUDES = $(call json_includes,$(DESIGN_JSON))
westbury_SYNTH_LIBS := $(BUILD)/westbury_tile/views/westbury_tile_slow.lib $(SRAM_LIBS)
westbury_BLACKBOXES := westbury_tile
westbury_LEFS := $(BUILD)/westbury_tile/views/westbury_tile.lef $(SRAM_LEFS)
westbury_LIBS := $(BUILD)/westbury_tile/views/westbury_tile_@CORNER@.lib $(SRAM_LIBS)

# Stages of one level
# $(1) level
define level_rules
$(1)_DIR := $(BUILD)/$(1)
$(1)_ENV = FLOW_LEVEL=$(1) FLOW_RESULTS=$$($(1)_DIR) FLOW_THREADS=$(THREADS) SIGNOFF_MODE=func \
	FLOW_NETLIST=$$($(1)_DIR)/synth/synth.v FLOW_SDC=constraints/$(1).sdc \
	FLOW_MACRO_LEFS="$$($(1)_LEFS)" FLOW_MACRO_LIBS="$$($(1)_LIBS)"
$(1)_COMMON = $$(call stamp,$$(FLOW_SCRIPTS) flow/settings/$(1).tcl constraints/$(1).sdc $$($(1)_LEFS) \
	$$(subst @CORNER@,slow,$$($(1)_LIBS)) $$(subst @CORNER@,fast,$$($(1)_LIBS)))

$$($(1)_DIR)/synth/synth.v: $$(call stamp,$$($(1)_DESIGN) $$($(1)_FILES) $$(wildcard $$(addsuffix /*.vh,$$($(1)_INCLUDES))) tools/synth.tcl constraints/$(1).sdc $$($(1)_SYNTH_LIBS))
	@mkdir -p $$($(1)_DIR)/synth
	$$(call run_stage,$(1),synth,SIGNOFF_MODE=func SYNTH_TOP=$(1) SYNTH_NETLIST=$$@ SYNTH_REPORTS=$$($(1)_DIR)/synth \
	  SYNTH_LIB_DIR=$(PLATFORM)/lib/NLDM SYNTH_FILES="$$($(1)_FILES)" SYNTH_INCLUDES="$$($(1)_INCLUDES)" SYNTH_SDC=constraints/$(1).sdc \
	  SYNTH_MACRO_LIBS="$$($(1)_SYNTH_LIBS)" SYNTH_BLACKBOXES="$$($(1)_BLACKBOXES)" $$(SYNTHESIZE))

$$($(1)_DIR)/1_floorplan.odb: $$(call stamp,$$($(1)_DIR)/synth/synth.v flow/floorplan.tcl flow/pins_$(1).tcl $$(wildcard flow/macros_$(1).tcl)) $$($(1)_COMMON)
	$$(call run_stage,$(1),1_floorplan,$$($(1)_ENV) $$(PNR) flow/floorplan.tcl)

$$($(1)_DIR)/2_power.odb: $$(call stamp,$$($(1)_DIR)/1_floorplan.odb flow/power.tcl) $$($(1)_COMMON)
	$$(call run_stage,$(1),2_power,$$($(1)_ENV) $$(PNR) flow/power.tcl)

$$($(1)_DIR)/3_scan_swap.odb: $$(call stamp,$$($(1)_DIR)/2_power.odb flow/scan_swap.tcl) $$($(1)_COMMON)
	$$(call run_stage,$(1),3_scan_swap,$$($(1)_ENV) $$(PNR) flow/scan_swap.tcl)

$$($(1)_DIR)/4_global_place.odb: $$(call stamp,$$($(1)_DIR)/3_scan_swap.odb flow/global_place.tcl) $$($(1)_COMMON)
	$$(call run_stage,$(1),4_global_place,$$($(1)_ENV) $$(PNR) flow/global_place.tcl)

$$($(1)_DIR)/5_scan_stitch.odb: $$(call stamp,$$($(1)_DIR)/4_global_place.odb flow/scan_stitch.tcl) $$($(1)_COMMON)
	$$(call run_stage,$(1),5_scan_stitch,$$($(1)_ENV) $$(PNR) flow/scan_stitch.tcl)

$$($(1)_DIR)/6_place.odb: $$(call stamp,$$($(1)_DIR)/5_scan_stitch.odb flow/place.tcl) $$($(1)_COMMON)
	$$(call run_stage,$(1),6_place,$$($(1)_ENV) $$(PNR) flow/place.tcl)

$$($(1)_DIR)/floorplan_check.txt: $$(call stamp,$$($(1)_DIR)/6_place.odb checks/floorplan_check.tcl) $$($(1)_COMMON)
	$$(call run_stage,$(1),floorplan_check,$$($(1)_ENV) $$(PNR) checks/floorplan_check.tcl)
	@cp $$($(1)_DIR)/logs/floorplan_check.log $$@

$$($(1)_DIR)/6_place.png: $$($(1)_DIR)/6_place.odb flow/view.tcl
	$$(call run_stage,$(1),view,FLOW_RESULTS=$$($(1)_DIR) FLOW_MACRO_LEFS="$$($(1)_LEFS)" $$(DRAW) flow/view.tcl)
endef

$(eval $(call level_rules,westbury_tile))
$(eval $(call level_rules,westbury))

# Tile views for the top: abstract and Liberty from the placed tile, one corner a session
TILE_VIEWS := $(BUILD)/westbury_tile/views
view_corner = $(patsubst slow,SS,$(patsubst typical,TT,$(patsubst fast,FF,$(1))))

$(TILE_VIEWS)/westbury_tile_%.lib: $(call stamp,$(BUILD)/westbury_tile/6_place.odb flow/views.tcl) $(westbury_tile_COMMON)
	@mkdir -p $(TILE_VIEWS)
	$(call run_stage,westbury_tile,views_$*,$(westbury_tile_ENV) FLOW_CORNER=$(call view_corner,$*) FLOW_VIEW_NAME=$* \
	  FLOW_VIEWS=$(TILE_VIEWS) $(PNR) flow/views.tcl)

$(TILE_VIEWS)/westbury_tile.lef: $(TILE_VIEWS)/westbury_tile_slow.lib
	@test -f $@

.PHONY: all synth-tile floorplan-tile place-tile views-tile check-floorplan-tile view-tile \
	synth-top floorplan-top place-top check-floorplan-top view-top clean-flow
.DEFAULT_GOAL := all

all: check-floorplan-tile check-floorplan-top

synth-tile: $(BUILD)/westbury_tile/synth/synth.v
floorplan-tile: $(BUILD)/westbury_tile/2_power.odb
place-tile: $(BUILD)/westbury_tile/6_place.odb
views-tile: $(addprefix $(TILE_VIEWS)/westbury_tile_,slow.lib typical.lib fast.lib)
check-floorplan-tile: $(BUILD)/westbury_tile/floorplan_check.txt
view-tile: $(BUILD)/westbury_tile/6_place.png

synth-top: views-tile $(BUILD)/westbury/synth/synth.v
floorplan-top: views-tile $(BUILD)/westbury/2_power.odb
place-top: views-tile $(BUILD)/westbury/6_place.odb
check-floorplan-top: views-tile $(BUILD)/westbury/floorplan_check.txt
view-top: $(BUILD)/westbury/6_place.png

clean-flow:
	rm -rf $(BUILD)/westbury_tile $(BUILD)/westbury $(HASH)

# The floorplan check must reject a known bad layout
.PHONY: check-floorplan-bad
check-floorplan-bad:
	@mkdir -p $(BUILD)
	@echo "[case] floorplan check on tests/cases/checks/floorplan"
	@if FLOW_LEVEL=westbury_tile FLOW_RESULTS=$(BUILD) CHECK_DEF=tests/cases/checks/floorplan/tile_chain_pin_moved.def \
	    $(PNR) checks/floorplan_check.tcl > $(BUILD)/check_floorplan_bad.log 2>&1; then \
	  echo "[case] the check passed a bad layout"; exit 1; fi
	@while read -r line; do \
	  grep -qxF "$$line" $(BUILD)/check_floorplan_bad.log || { echo "[case] missing: $$line"; exit 1; }; \
	done < tests/cases/checks/floorplan/expected.txt
	@echo "[case] the check failed as expected"
