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
westbury_tile_3_0_CTS_SCRIPT := flow/cts_3_0.tcl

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
check-floorplan-tile-3.0: $(G)/floorplan_check.txt

# The floorplan check must reject a bad copy of release 3.0's placed top, which has release 2.0's outline
.PHONY: check-floorplan-tile-3.0 check-floorplan-3.0-bad
check-floorplan-3.0-bad: place-3.0
	@mkdir -p $(BUILD)/checks_westbury_3_0
	python3 checks/floorplan_bad_top.py $(H)/6_place.def --out $(BUILD)/checks_westbury_3_0/floorplan_bad.def
	@if $(westbury_3_0_ENV) CHECK_DEF=$(BUILD)/checks_westbury_3_0/floorplan_bad.def $(PNR) checks/floorplan_check.tcl \
	    > $(BUILD)/checks_westbury_3_0/floorplan_bad.log 2>&1; then \
	  echo "[case] the check passed a bad layout"; exit 1; fi
	@grep '^FAIL' $(BUILD)/checks_westbury_3_0/floorplan_bad.log
	@while read -r line; do \
	  grep -qxF -- "$$line" $(BUILD)/checks_westbury_3_0/floorplan_bad.log || { echo "[case] missing: $$line"; exit 1; }; \
	done < tests/cases/checks/floorplan/top_2_0_expected.txt
	@echo "[case] the check failed as expected"

# Hand-off constraints of each level, mode and corner, from its final layout and its own sign-off
# Sign-off counts each corner's port budgets from the register nearest that corner's mean clock arrival, and at
# release 3.0's top no single register stays within 1 ps of both SS and FF references, so each corner gets a file.
# $(1) level, $(2) module
handoff_corners := SS TT FF

define grade_handoff_rules
$$($(1)_DIR)/views/$(2).%.sdc: $$(call stamp,$$($(1)_DIR)/final/final.odb flow/handoff_sdc.tcl $$($(1)_SDC) /opt/signoff/sdc.tcl \
	$$(foreach corner,$(handoff_corners),$(BUILD)/signoff/$(1)/parasitics/$$(corner).spef) \
	$$(foreach mode,$(handoff_modes),$$(foreach corner,$(handoff_corners),$(BUILD)/signoff/$(1)/timing/$$(mode)/$$(corner)/effective.sdc))) \
	$$($(1)_COMMON)
	@mkdir -p $$(@D)
	$$(call run_stage,$(1),handoff_sdc_$$*,$$($(1)_ENV) SIGNOFF_MODE=$$(basename $$*) FLOW_HANDOFF_CORNERS=$$(subst .,,$$(suffix $$*)) \
	  FLOW_SPEF=$(BUILD)/signoff/$(1)/parasitics/@CORNER@.spef \
	  FLOW_SIGNOFF_SDC=$(BUILD)/signoff/$(1)/timing/$$(basename $$*)/@CORNER@/effective.sdc FLOW_HANDOFF_SDC=$$@ $$(PNR) flow/handoff_sdc.tcl)
	@if grep -E '^\[WARNING STA-[0-9]+\] .* not found' $$($(1)_DIR)/logs/handoff_sdc_$$*.log; then \
	  rm -f $$@; echo "[$(1)] $$($(1)_SDC) names objects that the layout lacks"; exit 1; fi
endef

$(eval $(call grade_handoff_rules,westbury_tile_3_0,westbury_tile))
$(eval $(call grade_handoff_rules,westbury_3_0,westbury))

G_HANDOFF := $(BUILD)/views_westbury_3_0
g_handoff_sdcs := $(foreach mode,$(handoff_modes),$(foreach corner,$(handoff_corners),\
	$(G)/views/westbury_tile.$(mode).$(corner).sdc $(H)/views/westbury.$(mode).$(corner).sdc))

.PHONY: views-3.0-collect views-3.0-timing views-3.0-manifest checks-3.0 picture-3.0 signoff-3.0
# Collect a release's views: release, tile build, top build, views folder
define collect_views
	@for pair in westbury_tile:$(2):$(BUILD)/signoff/westbury_tile_$(1) westbury:$(3):$(BUILD)/signoff/westbury_$(1); do \
	  IFS=: read -r level dir signed <<< "$$pair"; \
	  out=$(4)/$$level; rm -rf $$out; mkdir -p $$out; \
	  for spef in SS TT FF; do \
	    test -f $$signed/parasitics/$$spef.spef || { echo "no $$spef.spef in $$signed: run its sign-off first"; exit 1; }; \
	    cp $$signed/parasitics/$$spef.spef $$out/$$level.$$spef.spef; \
	  done; \
	  cp $$dir/final/final.gds $$out/$$level.gds; \
	  cp $$dir/final/final.v $$out/$$level.v; \
	  cp $$dir/views/$$level.lef $$dir/views/$$level.pins $$out/; \
	  for corner in $(corners); do cp $$dir/views/$${level}_$$corner.lib $$out/; done; \
	  for mode in $(handoff_modes); do for corner in $(handoff_corners); do \
	    cp $$dir/views/$$level.$$mode.$$corner.sdc $$out/; \
	  done; done; \
	  echo "[$$level] views of release $(subst _,.,$(1)) in $$out"; \
	done
endef

# Compare a release's views with the release before: views folder, release, release before, tile manifest and LEF
# before, top manifest and LEF before
define compare_views
	python3 flow/manifest.py $(1)/westbury_tile $(1)/westbury
	python3 eco/view_digest.py $(1)/westbury_tile --against $(4) | tee $(1)/westbury_tile.against_$(3).txt
	python3 eco/view_digest.py $(1)/westbury --against $(6) | tee $(1)/westbury.against_$(3).txt
	python3 eco/lef_footprint.py $(1)/westbury_tile/westbury_tile.lef --against $(5)
	python3 eco/lef_footprint.py $(1)/westbury/westbury.lef --against $(7)
	@for level in westbury_tile westbury; do \
	  grep -qE "^ *$$level\.pins +same$$" $(1)/$$level.against_$(3).txt || \
	    { echo "[release $(2)] $$level.pins differs from release $(subst _,.,$(3))'s"; exit 1; }; \
	  for view in $$level.v $$level.gds $${level}_slow.lib $${level}_fast.lib $$level.SS.spef; do \
	    grep -qE "^ *$$view +changed" $(1)/$$level.against_$(3).txt || \
	      { echo "[release $(2)] $$view is release $(subst _,.,$(3))'s"; exit 1; }; \
	  done; \
	  grep -qE "^ *$$level\.func\.SS\.sdc +($(8))$$" $(1)/$$level.against_$(3).txt || \
	    { echo "[release $(2)] the hand-off SDC of $$level is not $(8)"; exit 1; }; \
	done
	@echo "[release $(2)] footprints and pins as release $(subst _,.,$(3))'s, netlists, GDS, Liberty and SPEF changed, SDC $(8)"
endef

views-3.0-collect: gds-tile-3.0 views-tile-3.0 gds-3.0 views-3.0 $(g_handoff_sdcs)
	$(call collect_views,3_0,$(G),$(H),$(G_HANDOFF))

views-3.0-timing: views-3.0-collect
	python3 checks/handoff_timing.py --views $(G_HANDOFF) --signoff $(BUILD)/signoff --name westbury_tile=westbury_tile_3_0 \
	  --name westbury=westbury_3_0 --logs $(BUILD)/handoff_timing_westbury_3_0 --sta "$(STA)" --jobs $(THREADS)

# Manifest of the views against release 2.0's: the footprint and pins stay, and every other view is new
views-3.0-manifest: views-3.0-timing views-tile views-2.0
	$(call compare_views,$(G_HANDOFF),3.0,2_0,runs/manifests/release_1_0_westbury_tile.tsv,$(T)/views/westbury_tile.lef,\
	  runs/manifests/release_2_0_westbury.tsv,$(C)/views/westbury.lef,new)

# The project's checks on release 3.0, flat timing at 800 ps
checks-3.0: rev-sources
	FLAT_SDC=$(westbury_3_0_SDC) $(MAKE) --no-print-directory checks CHECK_TOP=$(BUILD)/signoff/westbury_3_0 \
	  CHECK_TILE=$(BUILD)/signoff/westbury_tile_3_0 TOP_DEF=$(H)/final/final.def TILE_DEF=$(G)/final/final.def \
	  TILE_LEF=$(G)/views/westbury_tile.lef RTL_FILES="$(REV_FILES)" CHECK_BUILD=$(BUILD)/checks_westbury_3_0

# Timing by path class of both levels at 800 ps, from their sign-off runs
.PHONY: report-classes-3.0
report-classes-3.0:
	$(MAKE) --no-print-directory report-classes LEVEL=tile OUT=$(BUILD)/signoff/westbury_tile_3_0 \
	  SDC=$(westbury_tile_3_0_SDC) NAME=3.0/westbury_tile
	$(MAKE) --no-print-directory report-classes LEVEL=top OUT=$(BUILD)/signoff/westbury_3_0 SDC=$(westbury_3_0_SDC) \
	  TILE_LIBS=$(G)/views NAME=3.0/westbury

# Picture of the routed top of release 3.0, committed under doc/images
picture-3.0: doc/images/westbury_3_0.png

doc/images/westbury_3_0.png: $(H)/final/final.def flow/picture.tcl
	@mkdir -p $(@D)
	$(call run_stage,westbury_3_0,picture,PICTURE_LEFS="$(westbury_3_0_LEFS)" PICTURE_DEF=$< PICTURE_OUT=$@ \
	  PICTURE_RESOLUTION=0.45 $(DRAW) flow/picture.tcl)

# Release 3.0 (make signoff-3.0): build release 2.0's routed tile and top, which the grade's outlines and pins are held to, then the
# grade's tile and top; sign off both with the release bars, prove the routed netlists, run the project's checks
# at 800 ps, then collect and check the hand-off views
signoff-3.0: gds-tile final-2.0 design-3.0 gds-tile-3.0 views-tile-3.0 gds-3.0 views-3.0
	@status=0; \
	$(SIGNOFF) run signoff/westbury_tile_3_0.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(SIGNOFF) run signoff/westbury_3_0.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory equiv-final-3.0 || status=1; \
	$(MAKE) --no-print-directory checks-3.0 || status=1; \
	$(MAKE) --no-print-directory views-3.0-manifest || status=1; \
	exit $$status

# Leakage of each level's own cells at TT and SS, release 2.0's and release 3.0's, from their sign-off runs, the
# tiles read at the top as their views
LEAKAGE_RUNS := westbury_tile:westbury_tile: westbury_2_0:westbury:$(T)/views westbury_tile_3_0:westbury_tile: \
	westbury_3_0:westbury:$(G)/views

.PHONY: report-leakage-3.0
report-leakage-3.0:
	@mkdir -p $(BUILD)/leakage
	@for run in $(LEAKAGE_RUNS); do \
	  IFS=: read -r name module tile <<< "$$run"; \
	  for corner in TT SS; do \
	    view=$$(case $$corner in TT) echo typical;; SS) echo slow;; esac); \
	    LEAKAGE_OUT=$(BUILD)/signoff/$$name LEAKAGE_MODULE=$$module LEAKAGE_CORNER=$$corner \
	      LEAKAGE_TILE_LEF=$${tile:+$$tile/westbury_tile.lef} LEAKAGE_TILE_LIB=$${tile:+$$tile/westbury_tile_$$view.lib} \
	      $(PNR) checks/leakage.tcl > $(BUILD)/leakage/$$name.$$corner.log 2>&1 || { tail -3 $(BUILD)/leakage/$$name.$$corner.log; exit 1; }; \
	    echo "$$name $$corner: $$(grep -h '^cells ' $(BUILD)/leakage/$$name.$$corner.log), $$(grep -h '^PASS' $(BUILD)/leakage/$$name.$$corner.log)"; \
	  done; \
	done
