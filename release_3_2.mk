# Release 3.2.1: release 3.2's function with the register port's reset and the one-pipeline feeder mended, laid out
# with release 3.1's top flow on release 3.1's tile

R32 := westbury_3_2
R32_PATCHES := eco/westbury_3_2 eco/westbury_3_2_1
R32_DIR := $(BUILD)/$(R32)
R32_SRC := $(R32_DIR)/src
R32_DESIGN := $(R32_SRC)/design.json
R32_INPUTS = $(call stamp,$(foreach dir,$(R32_PATCHES),$(wildcard $(dir)/*.patch)) eco/revision_design.py \
	eco/release_design.py design.json) $(REV_DESIGN)

# Apply release 3.2's patches, then release 3.2.1's, to a copy of release 1.1's patched sources
$(R32_DESIGN): $(R32_INPUTS)
	@rm -rf $(R32_SRC)
	@mkdir -p $(R32_SRC)
	@cp -r $(REV_SRC)/rtl $(REV_SRC)/model $(REV_SRC)/tb $(REV_SRC)/tests $(R32_SRC)/
	@for dir in $(R32_PATCHES); do for part in rtl model bench; do \
	  test ! -f $$dir/$$part.patch && continue; \
	  echo "[$(R32)] applying $$dir/$$part.patch"; \
	  patch -p1 --no-backup-if-mismatch -s -d $(R32_SRC) < $$dir/$$part.patch || exit 1; \
	done; done
	@echo "[$(R32)] cases from the patched model"
	@python3 $(R32_SRC)/model/gen_cases.py > $(R32_SRC)/gen_cases.log || exit 1
	@python3 eco/revision_design.py design.json --copy $(R32_SRC) --out $(R32_SRC)/design_3_2.json
	@python3 eco/release_design.py $(R32_SRC)/design_3_2.json --file-after rtl/sync_2ff.v=$(R32_SRC)/rtl/sync_2ff_clear.v \
	  --out $@

R32_FILES = $(call json_files,$(R32_DESIGN))
R32_INCLUDES = $(call json_includes,$(R32_DESIGN))

# Top, as release 3.1's
westbury_3_2_MODULE := westbury
westbury_3_2_SDC := $(westbury_3_1_SDC)
westbury_3_2_SYNTH_SDC := $(westbury_3_1_SYNTH_SDC)
westbury_3_2_SETTINGS := $(westbury_3_1_SETTINGS) flow/settings/westbury_3_2.tcl
westbury_3_2_DESIGN = $(R32_DESIGN)
westbury_3_2_FILES = $(R32_FILES)
westbury_3_2_INCLUDES = $(R32_INCLUDES)
westbury_3_2_SYNTH_LIBS := $(westbury_3_1_SYNTH_LIBS)
westbury_3_2_BLACKBOXES := $(westbury_3_1_BLACKBOXES)
westbury_3_2_LEFS := $(westbury_3_1_LEFS)
westbury_3_2_LIBS := $(westbury_3_1_LIBS)
westbury_3_2_GDS := $(westbury_3_1_GDS)
westbury_3_2_SWAP_SCRIPT := $(westbury_3_1_SWAP_SCRIPT)
westbury_3_2_CTS_SCRIPT := $(westbury_3_1_CTS_SCRIPT)
westbury_3_2_ECO_SCRIPT := $(westbury_3_1_ECO_SCRIPT)

$(eval $(call level_rules,westbury_3_2))
$(eval $(call reference_rules,westbury_3_2))
$(eval $(call spare_stage_rules,westbury_3_2))

# Design description at 800 ps
$(R32_DIR)/design.json: $(R32_DESIGN) $(call stamp,eco/grade_design.py)
	@mkdir -p $(@D)
	python3 eco/grade_design.py $(R32_DESIGN) --clock clk=0.8 --sdc $(westbury_3_2_SDC) --out $@

.PHONY: sources-3.2 design-3.2 synth-3.2 floorplan-3.2 place-3.2 cts-3.2 hold-3.2 global-route-3.2 route-3.2 eco-3.2 \
	final-3.2 gds-3.2 views-3.2
sources-3.2: rev-sources $(R32_DESIGN)
design-3.2: sources-3.2 $(R32_DIR)/design.json
synth-3.2: views-tile-3.1 sources-3.2 $(R32_DIR)/synth/synth.v
floorplan-3.2: synth-3.2 $(R32_DIR)/2_power.odb
place-3.2: synth-3.2 $(R32_DIR)/6_place.odb
cts-3.2: synth-3.2 $(R32_DIR)/7_cts.odb
hold-3.2: synth-3.2 $(R32_DIR)/8_hold.odb
global-route-3.2: synth-3.2 $(R32_DIR)/9_global_route.odb
route-3.2: synth-3.2 $(R32_DIR)/10_route.odb
eco-3.2: synth-3.2 $(R32_DIR)/11_eco.odb
final-3.2: synth-3.2 $(R32_DIR)/final/final.odb
gds-3.2: gds-tile-3.1 synth-3.2 $(R32_DIR)/final/final.gds
views-3.2: synth-3.2 $(addprefix $(R32_DIR)/views/westbury,.lef _slow.lib _typical.lib _fast.lib)

# The feeder's one-pipeline change must leave the built configuration of two pipelines as it is: synthesize the
# top again with release 3.2's feeder and compare the two netlists
R32_FEEDER := $(BUILD)/feeder_3_2
$(R32_FEEDER)/synth.v: $(R32_DESIGN) $(call stamp,tools/synth.tcl $(westbury_3_2_SYNTH_SDC) $(westbury_3_2_SYNTH_LIBS))
	@rm -rf $(R32_FEEDER)/src
	@mkdir -p $(R32_FEEDER)/src
	@cp -r $(R32_SRC)/rtl $(R32_FEEDER)/src/
	@cp $(REV_SRC)/rtl/feeder.v $(R32_FEEDER)/src/rtl/feeder.v
	$(call run_stage,westbury_3_2,feeder_synth,SIGNOFF_MODE=func SYNTH_TOP=westbury SYNTH_NETLIST=$@ \
	  SYNTH_REPORTS=$(R32_FEEDER) SYNTH_LIB_DIR=$(PLATFORM)/lib/NLDM \
	  SYNTH_FILES="$(subst $(R32_SRC)/,$(R32_FEEDER)/src/,$(R32_FILES))" \
	  SYNTH_INCLUDES="$(subst $(R32_SRC)/,$(R32_FEEDER)/src/,$(R32_INCLUDES))" SYNTH_SDC=$(westbury_3_2_SYNTH_SDC) \
	  SYNTH_MACRO_LIBS="$(westbury_3_2_SYNTH_LIBS)" SYNTH_BLACKBOXES="$(westbury_3_2_BLACKBOXES)" $(SYNTHESIZE))

.PHONY: check-feeder-3.2
check-feeder-3.2: synth-3.2 $(R32_FEEDER)/synth.v
	@grep -q 'pipe_free' $(R32_SRC)/rtl/feeder.v || { echo "[feeder] the release's feeder lacks its change"; exit 1; }
	@! grep -q 'pipe_free' $(R32_FEEDER)/src/rtl/feeder.v || { echo "[feeder] the reference feeder holds the change"; exit 1; }
	@if cmp -s $(R32_DIR)/synth/synth.v $(R32_FEEDER)/synth.v; then \
	  echo "[feeder] two-pipeline netlists with and without the feeder's change are the same file"; \
	else echo "[feeder] the feeder's change alters the two-pipeline netlist"; exit 1; fi

# The bench built with one attribute pipeline on the release's sources, and the group interval for every C in both
# configurations
R32_PIPES := $(BUILD)/pipes_3_2
R32_PIPE_RUNS := 1:intervals 1:workload 1:mixed 1:sizes 1:minimum 2:intervals

.PHONY: test-pipes-3.2
test-pipes-3.2: sources-3.2
	@mkdir -p $(R32_PIPES)
	@for pipes in 1 2; do \
	  printf '%s\n' +define+WESTBURY_ATTR_PIPES=$$pipes +incdir+$(R32_SRC)/rtl tb/cells/ICGx2_ASAP7_75t_R.v \
	    tb/sram/fakeram7_256x32.v tb/sram/fakeram7_64x256.v $(R32_FILES) $(R32_SRC)/tb/westbury_tb.sv \
	    > $(R32_PIPES)/files_$$pipes.f; \
	done
	@failed=0; for run in $(R32_PIPE_RUNS); do \
	    pipes=$${run%%:*}; test=$${run#*:}; period=$$([ $$pipes = 1 ] && echo 0.888 || echo 0.8); \
	    log=$(R32_PIPES)/$$test.$$pipes.log; \
	    echo "[pipes $$pipes] +test=$$test"; \
	    if $(SIMULATE) -f $(R32_PIPES)/files_$$pipes.f --top westbury_tb +test=$$test +period_ns=$$period > $$log 2>&1 \
	        && tail -n 1 $$log | grep -qx 'BENCH PASS'; then \
	      grep -h 'FIGURE' $$log || true; echo "[pipes $$pipes] $$test: BENCH PASS"; \
	    else echo "[pipes $$pipes] $$test: FAIL, see $$log"; failed=1; fi; \
	  done; exit $$failed

# The spares of the final and placed layouts against the insertion list
.PHONY: spares-3.2 check-spares-placed-3.2 check-floorplan-3.2
spares-3.2:
	$(MAKE) --no-print-directory check-spares LEVEL=$(R32) DEF=$(R32_DIR)/final/final.def TOP=1 LEF=$(S)/views/westbury_tile.lef

check-floorplan-3.2: synth-3.2 $(R32_DIR)/floorplan_check.txt

check-spares-placed-3.2: views-tile-3.1 place-3.2
	$(MAKE) --no-print-directory check-spares check-spares-bad LEVEL=$(R32) DEF=$(R32_DIR)/6_place.def TOP=1 \
	  LEF=$(S)/views/westbury_tile.lef

# Hand-off constraints of the top, and the collected views with release 3.1's tile
$(eval $(call grade_handoff_rules,westbury_3_2,westbury))

R32_HANDOFF := $(BUILD)/views_$(R32)
r32_handoff_sdcs := $(foreach mode,$(handoff_modes),$(foreach corner,$(handoff_corners),\
	$(S)/views/westbury_tile.$(mode).$(corner).sdc $(R32_DIR)/views/westbury.$(mode).$(corner).sdc))

.PHONY: views-3.2-collect views-3.2-timing views-3.2-manifest
views-3.2-collect: gds-tile-3.1 views-tile-3.1 gds-3.2 views-3.2 $(r32_handoff_sdcs)
	@for pair in westbury_tile:$(S):$(BUILD)/signoff/westbury_tile_3_1 westbury:$(R32_DIR):$(BUILD)/signoff/$(R32); do \
	  IFS=: read -r level dir signed <<< "$$pair"; \
	  out=$(R32_HANDOFF)/$$level; rm -rf $$out; mkdir -p $$out; \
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
	  echo "[$$level] views of release 3.2.1 in $$out"; \
	done

views-3.2-timing: views-3.2-collect
	python3 checks/handoff_timing.py --views $(R32_HANDOFF) --signoff $(BUILD)/signoff --name westbury_tile=westbury_tile_3_1 \
	  --name westbury=$(R32) --logs $(BUILD)/handoff_timing_$(R32) --sta "$(STA)" --jobs $(THREADS)

# Manifest against release 3.2's: every tile view and the top's footprint and pins the same, the top's netlist,
# layout, extraction and Liberty changed
views-3.2-manifest: views-3.2-timing $(U)/views/westbury.lef
	python3 flow/manifest.py $(R32_HANDOFF)/westbury_tile $(R32_HANDOFF)/westbury
	python3 eco/view_digest.py $(R32_HANDOFF)/westbury_tile --against runs/manifests/release_3_1_westbury_tile.tsv \
	  | tee $(R32_HANDOFF)/westbury_tile.against_3_2.txt
	python3 eco/view_digest.py $(R32_HANDOFF)/westbury --against runs/manifests/release_3_2_westbury.tsv \
	  | tee $(R32_HANDOFF)/westbury.against_3_2.txt
	python3 eco/lef_footprint.py $(R32_HANDOFF)/westbury/westbury.lef --against $(U)/views/westbury.lef
	@if grep -qvE '^views | same$$' $(R32_HANDOFF)/westbury_tile.against_3_2.txt; then \
	  echo "[release 3.2.1] the tile's views differ from release 3.2's"; exit 1; fi
	@for view in westbury.lef westbury.pins; do \
	  grep -qE "^ *$$view +same$$" $(R32_HANDOFF)/westbury.against_3_2.txt || \
	    { echo "[release 3.2.1] $$view differs from release 3.2's"; exit 1; }; \
	done
	@for view in westbury.v westbury.gds westbury_slow.lib westbury_fast.lib westbury.SS.spef westbury.TT.spef \
	    westbury.FF.spef; do \
	  grep -qE "^ *$$view +changed$$" $(R32_HANDOFF)/westbury.against_3_2.txt || \
	    { echo "[release 3.2.1] $$view is release 3.2's"; exit 1; }; \
	done
	@echo "[release 3.2.1] tile views and the top's footprint and pins as release 3.2's; netlist, GDS, Liberty and SPEF changed"

# Settling time, flat timing by class, budget references, control reserve and the cost of a spare fix of the new top
# with release 3.1's tile
R32_REPORTS = REPORTS_RELEASE=3_2 REPORTS_DIR=$(BUILD)/reports_3_2/3_2 REPORTS_TOP=$(BUILD)/signoff/$(R32) \
	REPORTS_TILE=$(BUILD)/signoff/westbury_tile_3_1 REPORTS_TOP_LAYOUT=$(R32_DIR) REPORTS_TILE_LAYOUT=$(S) \
	REPORTS_FLAT_SDC=$(westbury_3_2_SDC)

.PHONY: reports-3.2 checks-3.2 spare-tables-3.2 signoff
reports-3.2:
	$(MAKE) --no-print-directory report-settling report-flat-classes report-control $(R32_REPORTS)

# The project's checks on release 3.2.1 at 800 ps, the spare comparison, the feeder's netlist and the timing reports
checks-3.2: sources-3.2
	FLAT_SDC=$(westbury_3_2_SDC) $(MAKE) --no-print-directory checks CHECK_TOP=$(BUILD)/signoff/$(R32) \
	  CHECK_TILE=$(BUILD)/signoff/westbury_tile_3_1 TOP_DEF=$(R32_DIR)/final/final.def TILE_DEF=$(S)/final/final.def \
	  TILE_LEF=$(S)/views/westbury_tile.lef RTL_FILES="$(R32_FILES)" CHECK_BUILD=$(BUILD)/checks_$(R32)
	$(MAKE) --no-print-directory spares-3.2 reports-3.2 check-feeder-3.2 test-pipes-3.2

# Tables of the top's spare groups for the integration notes
spare-tables-3.2: spares-3.2
	@mkdir -p doc/spares
	cp $(R32_DIR)/spares_groups.rst doc/spares/westbury_3_2_1.rst

# Release 3.2.1: build release 3.0's routed tile and top, release 3.1's tile and top on them, then the new top on
# release 3.1's tile; sign off release 3.1's tile and the new top with the release bars, prove the routed netlists,
# run the project's checks, and collect and compare the hand-off views
signoff: final-tile-3.0 final-3.0 design-3.1 gds-tile-3.1 views-tile-3.1 gds-3.1 design-3.2 gds-3.2 views-3.2
	@status=0; \
	$(SIGNOFF) run signoff/westbury_tile_3_1.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(SIGNOFF) run signoff/$(R32).toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory equiv-final || status=1; \
	$(MAKE) --no-print-directory checks-3.2 || status=1; \
	$(MAKE) --no-print-directory views-3.2-manifest || status=1; \
	exit $$status

# Picture of the routed top with its spare groups, committed under doc/images
.PHONY: picture-3.2
picture-3.2: doc/images/westbury_3_2_1.png

doc/images/westbury_3_2_1.png: $(R32_DIR)/final/final.def flow/eco_picture.tcl
	@mkdir -p $(@D)
	$(call run_stage,$(R32),picture,PICTURE_LEFS="$(westbury_3_2_LEFS)" PICTURE_DEF=$< PICTURE_CELLS='spare_*' \
	  PICTURE_DIE=1 PICTURE_OUT=$@ PICTURE_RESOLUTION=0.45 $(DRAW_GUI) flow/eco_picture.tcl)
