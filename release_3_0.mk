# Release 3.0: release 2.0 at 800 ps, with the same outlines and pins

# Tile
westbury_tile_3_0_MODULE := westbury_tile
westbury_tile_3_0_SDC := constraints/westbury_tile_3_0.sdc
westbury_tile_3_0_SYNTH_SDC := constraints/westbury_tile.sdc
westbury_tile_3_0_SETTINGS := flow/settings/westbury_tile.tcl flow/settings/westbury_tile_3_0.tcl
westbury_tile_3_0_DESIGN = $(TILE_JSON)
westbury_tile_3_0_FILES = $(westbury_tile_FILES)
westbury_tile_3_0_INCLUDES = $(westbury_tile_INCLUDES)
westbury_tile_3_0_SYNTH_LIBS :=
westbury_tile_3_0_BLACKBOXES :=
westbury_tile_3_0_LEFS :=
westbury_tile_3_0_LIBS :=
westbury_tile_3_0_GDS :=
westbury_tile_3_0_PLACE_SCRIPT := flow/place_3_0.tcl
westbury_tile_3_0_ECO_SCRIPT := flow/eco_3_0.tcl

$(eval $(call level_rules,westbury_tile_3_0))

# Top
westbury_3_0_MODULE := westbury
westbury_3_0_SDC := constraints/westbury_3_0.sdc
westbury_3_0_SYNTH_SDC := constraints/westbury.sdc
westbury_3_0_SETTINGS := flow/settings/westbury.tcl flow/settings/westbury_2_0.tcl flow/settings/westbury_3_0.tcl
westbury_3_0_DESIGN = $(REV_DESIGN)
westbury_3_0_FILES = $(REV_FILES)
westbury_3_0_INCLUDES = $(REV_INCLUDES)
westbury_3_0_SYNTH_LIBS := $(BUILD)/westbury_tile_3_0/views/westbury_tile_slow.lib $(SRAM_LIBS)
westbury_3_0_BLACKBOXES := westbury_tile
westbury_3_0_LEFS := $(BUILD)/westbury_tile_3_0/views/westbury_tile.lef $(SRAM_LEFS)
westbury_3_0_LIBS := $(BUILD)/westbury_tile_3_0/views/westbury_tile_@CORNER@.lib $(SRAM_LIBS)
westbury_3_0_GDS := $(BUILD)/westbury_tile_3_0/final/final.gds
westbury_3_0_ECO_SCRIPT := flow/eco_3_0.tcl

$(eval $(call level_rules,westbury_3_0))

# Budget references of each routed layout, for the timing ECO
# $(1) level
define reference_rules
$$($(1)_DIR)/10_route.references.tcl: $$(call stamp,$$($(1)_DIR)/10_route.odb flow/budget_reference.tcl) $$($(1)_COMMON)
	$$(call run_stage,$(1),10_references,$$($(1)_ENV) $$(PNR) flow/budget_reference.tcl)

$$($(1)_DIR)/11_eco.odb: $$(call stamp,$$($(1)_DIR)/10_route.references.tcl)
endef

$(eval $(call reference_rules,westbury_tile_3_0))
$(eval $(call reference_rules,westbury_3_0))

# Design descriptions of the grade, with the patched sources and 800 ps
G := $(BUILD)/westbury_tile_3_0
H := $(BUILD)/westbury_3_0

$(G)/design.json: $(REV_DESIGN) $(call stamp,designs/westbury_tile.json eco/revision_design.py eco/grade_design.py)
	@mkdir -p $(@D)
	python3 eco/revision_design.py designs/westbury_tile.json --copy $(REV_SRC) --out $(G)/design_1_1.json
	python3 eco/grade_design.py $(G)/design_1_1.json --clock clk=0.8 --sdc $(westbury_tile_3_0_SDC) --out $@

$(H)/design.json: $(REV_DESIGN) $(call stamp,eco/grade_design.py)
	@mkdir -p $(@D)
	python3 eco/grade_design.py $(REV_DESIGN) --clock clk=0.8 --sdc $(westbury_3_0_SDC) --out $@

.PHONY: design-3.0 synth-tile-3.0 place-tile-3.0 cts-tile-3.0 hold-tile-3.0 global-route-tile-3.0 route-tile-3.0 \
	eco-tile-3.0 final-tile-3.0 gds-tile-3.0 views-tile-3.0 synth-3.0 floorplan-3.0 place-3.0 cts-3.0 hold-3.0 \
	global-route-3.0 route-3.0 eco-3.0 final-3.0 gds-3.0 views-3.0 check-floorplan-3.0
design-3.0: $(G)/design.json $(H)/design.json

synth-tile-3.0: $(G)/synth/synth.v
place-tile-3.0: $(G)/6_place.odb
cts-tile-3.0: $(G)/7_cts.odb
hold-tile-3.0: $(G)/8_hold.odb
global-route-tile-3.0: $(G)/9_global_route.odb
route-tile-3.0: $(G)/10_route.odb
eco-tile-3.0: $(G)/11_eco.odb
final-tile-3.0: $(G)/final/final.odb
gds-tile-3.0: $(G)/final/final.gds
views-tile-3.0: $(addprefix $(G)/views/westbury_tile,.lef _slow.lib _typical.lib _fast.lib)

synth-3.0: views-tile-3.0 rev-sources $(H)/synth/synth.v
floorplan-3.0: synth-3.0 $(H)/2_power.odb
place-3.0: synth-3.0 $(H)/6_place.odb
cts-3.0: synth-3.0 $(H)/7_cts.odb
hold-3.0: synth-3.0 $(H)/8_hold.odb
global-route-3.0: synth-3.0 $(H)/9_global_route.odb
route-3.0: synth-3.0 $(H)/10_route.odb
eco-3.0: synth-3.0 $(H)/11_eco.odb
final-3.0: synth-3.0 $(H)/final/final.odb
gds-3.0: gds-tile-3.0 synth-3.0 $(H)/final/final.gds
views-3.0: synth-3.0 $(addprefix $(H)/views/westbury,.lef _slow.lib _typical.lib _fast.lib)
check-floorplan-3.0: synth-3.0 $(H)/floorplan_check.txt
