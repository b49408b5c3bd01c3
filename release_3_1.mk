# Release 3.1: release 3.0 with spare cell groups for metal-only changes

# Tile
westbury_tile_3_1_MODULE := westbury_tile
westbury_tile_3_1_SDC := constraints/westbury_tile_3_0.sdc
westbury_tile_3_1_SYNTH_SDC := constraints/westbury_tile.sdc
westbury_tile_3_1_SETTINGS := flow/settings/westbury_tile.tcl flow/settings/westbury_tile_3_0.tcl flow/settings/westbury_tile_3_1.tcl
westbury_tile_3_1_DESIGN = $(TILE_JSON)
westbury_tile_3_1_FILES = $(westbury_tile_FILES)
westbury_tile_3_1_INCLUDES = $(westbury_tile_INCLUDES)
westbury_tile_3_1_SYNTH_LIBS :=
westbury_tile_3_1_BLACKBOXES :=
westbury_tile_3_1_LEFS :=
westbury_tile_3_1_LIBS :=
westbury_tile_3_1_GDS :=
westbury_tile_3_1_SWAP_SCRIPT := flow/scan_swap_3_1.tcl
westbury_tile_3_1_PLACE_SCRIPT := flow/place_3_0.tcl
westbury_tile_3_1_CTS_SCRIPT := flow/cts_3_1.tcl
westbury_tile_3_1_ECO_SCRIPT := flow/eco_3_1.tcl

$(eval $(call level_rules,westbury_tile_3_1))

# Top
westbury_3_1_MODULE := westbury
westbury_3_1_SDC := constraints/westbury_3_0.sdc
westbury_3_1_SYNTH_SDC := constraints/westbury.sdc
westbury_3_1_SETTINGS := flow/settings/westbury.tcl flow/settings/westbury_2_0.tcl flow/settings/westbury_3_0.tcl \
	flow/settings/westbury_3_1.tcl
westbury_3_1_DESIGN = $(REV_DESIGN)
westbury_3_1_FILES = $(REV_FILES)
westbury_3_1_INCLUDES = $(REV_INCLUDES)
westbury_3_1_SYNTH_LIBS := $(BUILD)/westbury_tile_3_1/views/westbury_tile_slow.lib $(SRAM_LIBS)
westbury_3_1_BLACKBOXES := westbury_tile
westbury_3_1_LEFS := $(BUILD)/westbury_tile_3_1/views/westbury_tile.lef $(SRAM_LEFS)
westbury_3_1_LIBS := $(BUILD)/westbury_tile_3_1/views/westbury_tile_@CORNER@.lib $(SRAM_LIBS)
westbury_3_1_GDS := $(BUILD)/westbury_tile_3_1/final/final.gds
westbury_3_1_SWAP_SCRIPT := flow/scan_swap_3_1.tcl
westbury_3_1_CTS_SCRIPT := flow/cts_3_1.tcl
westbury_3_1_ECO_SCRIPT := flow/eco_3_1.tcl

$(eval $(call level_rules,westbury_3_1))

$(eval $(call reference_rules,westbury_tile_3_1))
$(eval $(call reference_rules,westbury_3_1))

# Scripts that the release's own stage scripts source
define spare_stage_rules
$$($(1)_DIR)/3_scan_swap.odb: $$(call stamp,flow/scan_swap.tcl flow/spares.tcl)
$$($(1)_DIR)/7_cts.odb: $$(call stamp,flow/cts_3_0.tcl flow/reserve.tcl)
$$($(1)_DIR)/11_eco.odb: $$(call stamp,flow/eco_3_0.tcl flow/reserve.tcl)
endef

$(eval $(call spare_stage_rules,westbury_tile_3_1))
$(eval $(call spare_stage_rules,westbury_3_1))

# Design descriptions, as release 3.0's
S := $(BUILD)/westbury_tile_3_1
U := $(BUILD)/westbury_3_1

$(S)/design.json: $(REV_DESIGN) $(call stamp,designs/westbury_tile.json eco/revision_design.py eco/grade_design.py)
	@mkdir -p $(@D)
	python3 eco/revision_design.py designs/westbury_tile.json --copy $(REV_SRC) --out $(S)/design_1_1.json
	python3 eco/grade_design.py $(S)/design_1_1.json --clock clk=0.8 --sdc $(westbury_tile_3_1_SDC) --out $@

$(U)/design.json: $(REV_DESIGN) $(call stamp,eco/grade_design.py)
	@mkdir -p $(@D)
	python3 eco/grade_design.py $(REV_DESIGN) --clock clk=0.8 --sdc $(westbury_3_1_SDC) --out $@

.PHONY: design-3.1 synth-tile-3.1 place-tile-3.1 cts-tile-3.1 hold-tile-3.1 global-route-tile-3.1 route-tile-3.1 \
	eco-tile-3.1 final-tile-3.1 gds-tile-3.1 views-tile-3.1 synth-3.1 floorplan-3.1 place-3.1 cts-3.1 hold-3.1 \
	global-route-3.1 route-3.1 eco-3.1 final-3.1 gds-3.1 views-3.1
design-3.1: $(S)/design.json $(U)/design.json

synth-tile-3.1: $(S)/synth/synth.v
place-tile-3.1: $(S)/6_place.odb
cts-tile-3.1: $(S)/7_cts.odb
hold-tile-3.1: $(S)/8_hold.odb
global-route-tile-3.1: $(S)/9_global_route.odb
route-tile-3.1: $(S)/10_route.odb
eco-tile-3.1: $(S)/11_eco.odb
final-tile-3.1: $(S)/final/final.odb
gds-tile-3.1: $(S)/final/final.gds
views-tile-3.1: $(addprefix $(S)/views/westbury_tile,.lef _slow.lib _typical.lib _fast.lib)

synth-3.1: views-tile-3.1 rev-sources $(U)/synth/synth.v
floorplan-3.1: synth-3.1 $(U)/2_power.odb
place-3.1: synth-3.1 $(U)/6_place.odb
cts-3.1: synth-3.1 $(U)/7_cts.odb
hold-3.1: synth-3.1 $(U)/8_hold.odb
global-route-3.1: synth-3.1 $(U)/9_global_route.odb
route-3.1: synth-3.1 $(U)/10_route.odb
eco-3.1: synth-3.1 $(U)/11_eco.odb
final-3.1: synth-3.1 $(U)/final/final.odb
gds-3.1: gds-tile-3.1 synth-3.1 $(U)/final/final.gds
views-3.1: synth-3.1 $(addprefix $(U)/views/westbury,.lef _slow.lib _typical.lib _fast.lib)
