# Release 3.2: release 3.1's routed top with a revision register made from its spare cells in metal only
# The Makefile no longer includes this file, because release 3.2.1 lays the top out again under the same level.
# It ran as release_3_2.mk at commit b843f40, where make signoff builds release 3.2.

R32 := westbury_3_2
R32_PATCHES := eco/$(R32)
R32_DIR := $(BUILD)/$(R32)
R32_SRC := $(R32_DIR)/src
R32_DESIGN := $(R32_SRC)/design.json
R32_INPUTS = $(call stamp,$(wildcard $(R32_PATCHES)/*.patch) eco/revision_design.py design.json) $(REV_DESIGN)

# Apply release 3.2's patches to a copy of release 1.1's patched sources
$(R32_DESIGN): $(R32_INPUTS)
	@rm -rf $(R32_SRC)
	@mkdir -p $(R32_SRC)
	@cp -r $(REV_SRC)/rtl $(REV_SRC)/model $(REV_SRC)/tb $(REV_SRC)/tests $(R32_SRC)/
	@for part in rtl model bench; do \
	  test ! -f $(R32_PATCHES)/$$part.patch && continue; \
	  echo "[$(R32)] applying $(R32_PATCHES)/$$part.patch"; \
	  patch -p1 --no-backup-if-mismatch -s -d $(R32_SRC) < $(R32_PATCHES)/$$part.patch || exit 1; \
	done
	@if [ -f $(R32_PATCHES)/model.patch ]; then \
	  echo "[$(R32)] cases from the patched model"; \
	  python3 $(R32_SRC)/model/gen_cases.py > $(R32_SRC)/gen_cases.log || exit 1; \
	fi
	@python3 eco/revision_design.py design.json --copy $(R32_SRC) --out $@

R32_FILES = $(call json_files,$(R32_DESIGN))
R32_INCLUDES = $(call json_includes,$(R32_DESIGN))

# Design description at 800 ps
$(R32_DIR)/design.json: $(R32_DESIGN) $(call stamp,eco/grade_design.py)
	@mkdir -p $(@D)
	python3 eco/grade_design.py $(R32_DESIGN) --clock clk=0.8 --sdc $(westbury_3_1_SDC) --out $@

# Synthesis of the patched top, as release 3.1's top is synthesized
$(R32_DIR)/synth/synth.v: $(R32_DESIGN) $(call stamp,$(R32_FILES) tools/synth.tcl $(westbury_3_1_SYNTH_SDC) \
	$(westbury_3_1_SYNTH_LIBS))
	@mkdir -p $(@D)
	$(call run_stage,$(R32),synth,SIGNOFF_MODE=func SYNTH_TOP=westbury SYNTH_NETLIST=$@ SYNTH_REPORTS=$(@D) \
	  SYNTH_LIB_DIR=$(PLATFORM)/lib/NLDM SYNTH_FILES="$(R32_FILES)" SYNTH_INCLUDES="$(R32_INCLUDES)" \
	  SYNTH_SDC=$(westbury_3_1_SYNTH_SDC) SYNTH_MACRO_LIBS="$(westbury_3_1_SYNTH_LIBS)" \
	  SYNTH_BLACKBOXES="$(westbury_3_1_BLACKBOXES)" $(SYNTHESIZE))

.PHONY: sources-3.2 design-3.2 synth-3.2
sources-3.2: rev-sources $(R32_DESIGN)
design-3.2: sources-3.2 $(R32_DIR)/design.json
synth-3.2: views-tile-3.1 sources-3.2 $(R32_DIR)/synth/synth.v

# The change on release 3.1's routed top: apply the list and estimate its cost, route the changed nets with every
# other wire held, then lay those wires on the start and write the release
R32_CHANGES := eco/$(R32)/changes.tsv
R32_ENV = FLOW_LEVEL=$(R32) FLOW_RESULTS=$(R32_DIR) FLOW_THREADS=$(THREADS) SIGNOFF_MODE=func \
	FLOW_SDC=$(westbury_3_1_SDC) FLOW_MACRO_LEFS="$(westbury_3_1_LEFS)" FLOW_MACRO_LIBS="$(westbury_3_1_LIBS)" \
	ECO_START=$(U)/final/final.odb ECO_CHANGES=$(R32_CHANGES)
R32_COMMON = $(call stamp,$(U)/final/final.odb $(R32_CHANGES) flow/metal_eco.tcl flow/settings/$(R32).tcl) \
	$(westbury_3_1_COMMON)

$(R32_DIR)/eco/patched.def: $(R32_COMMON)
	@mkdir -p $(@D)
	$(call run_stage,$(R32),eco_patch,$(R32_ENV) ECO_STEP=patch $(PNR) flow/metal_eco.tcl)
	@grep -E '^(before|estimate) ' $(R32_DIR)/eco/patch.txt

$(R32_DIR)/eco/wires.tcl: $(call stamp,$(R32_DIR)/eco/patched.def) $(R32_COMMON)
	$(call run_stage,$(R32),eco_route,$(R32_ENV) ECO_STEP=route $(PNR) flow/metal_eco.tcl)
	@tail -1 $(R32_DIR)/eco/route.txt

$(R32_DIR)/final/final.odb: $(call stamp,$(R32_DIR)/eco/wires.tcl) $(R32_COMMON)
	$(call run_stage,$(R32),eco_final,$(R32_ENV) ECO_STEP=final $(PNR) flow/metal_eco.tcl)
	@grep -E '^after ' $(R32_DIR)/eco/final.txt

$(R32_DIR)/final/final.def $(R32_DIR)/final/final.v: $(R32_DIR)/final/final.odb
	@test -f $@

.PHONY: eco-patch-3.2 eco-route-3.2 eco-3.2
eco-patch-3.2: gds-3.1 $(R32_DIR)/eco/patched.def
eco-route-3.2: eco-patch-3.2 $(R32_DIR)/eco/wires.tcl
eco-3.2: eco-route-3.2 $(R32_DIR)/final/final.odb

$(R32_DIR)/final/final.gds: $(call stamp,$(R32_DIR)/final/final.odb flow/gds.py $(westbury_3_1_LEFS) $(westbury_3_1_GDS))
	$(call run_stage,$(R32),gds,$(GDS_PYTHON) flow/gds.py --def $(R32_DIR)/final/final.def --out $@ \
	  --tech $(PLATFORM)/KLayout/asap7.lyt $(addprefix --lef ,$(CELL_LEFS) $(westbury_3_1_LEFS)) \
	  $(addprefix --gds ,$(CELL_GDS) $(westbury_3_1_GDS)) --allow-empty fakeram)

.PHONY: gds-3.2
gds-3.2: gds-tile-3.1 eco-3.2 $(R32_DIR)/final/final.gds

# The spares of the changed top: unused ones as inserted, used ones as the change list says
.PHONY: spares-3.2 spares-bad-3.2 spare-tables-3.2
spares-3.2:
	$(MAKE) --no-print-directory check-spares LEVEL=$(R32) DEF=$(R32_DIR)/final/final.def TOP=1 \
	  LIST=$(U)/spares.tsv CHANGES=$(R32_CHANGES) LEF=$(S)/views/westbury_tile.lef

# A used spare moved onto another net must fail the comparison
spares-bad-3.2:
	$(MAKE) --no-print-directory check-spares-bad LEVEL=$(R32) DEF=$(R32_DIR)/final/final.def TOP=1 \
	  LIST=$(U)/spares.tsv CHANGES=$(R32_CHANGES) LEF=$(S)/views/westbury_tile.lef SPARES_CASES=rewired

# Table of the top's groups with the spares that the change uses, for the integration notes
spare-tables-3.2: spares-3.2
	@mkdir -p doc/spares
	cp $(R32_DIR)/spares_groups.rst doc/spares/westbury_3_2.rst

# Abstract and Liberty of the changed top, one corner a session, and its hand-off constraints, as release 3.1's
westbury_3_2_DIR := $(R32_DIR)
westbury_3_2_SDC := $(westbury_3_1_SDC)
westbury_3_2_ENV = $(R32_ENV)
westbury_3_2_COMMON = $(R32_COMMON)

$(R32_DIR)/views/westbury_%.lib: $(call stamp,$(R32_DIR)/final/final.odb flow/views.tcl) $(R32_COMMON)
	@mkdir -p $(@D)
	$(call run_stage,$(R32),views_$*,$(R32_ENV) FLOW_CORNER=$(call view_corner,$*) FLOW_VIEW_NAME=$* \
	  FLOW_VIEWS=$(R32_DIR)/views $(PNR) flow/views.tcl)

$(R32_DIR)/views/westbury.lef: $(R32_DIR)/views/westbury_slow.lib
	@test -f $@

$(eval $(call grade_handoff_rules,westbury_3_2,westbury))

R32_HANDOFF := $(BUILD)/views_$(R32)
r32_handoff_sdcs := $(foreach mode,$(handoff_modes),$(foreach corner,$(handoff_corners),\
	$(S)/views/westbury_tile.$(mode).$(corner).sdc $(R32_DIR)/views/westbury.$(mode).$(corner).sdc))

.PHONY: views-3.2 views-3.2-collect views-3.2-timing views-3.2-manifest
views-3.2: eco-3.2 $(addprefix $(R32_DIR)/views/westbury,.lef _slow.lib _typical.lib _fast.lib)

# The tile's views are release 3.1's, and the top's come from the change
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
	  echo "[$$level] views of release 3.2 in $$out"; \
	done

views-3.2-timing: views-3.2-collect
	python3 checks/handoff_timing.py --views $(R32_HANDOFF) --signoff $(BUILD)/signoff --name westbury_tile=westbury_tile_3_1 \
	  --name westbury=$(R32) --logs $(BUILD)/handoff_timing_$(R32) --sta "$(STA)" --jobs $(THREADS)

# Manifest against release 3.1's: every tile view and the top's footprint and pins the same, the top's netlist,
# layout and extraction changed; its Liberty and constraints are reported as they come out
views-3.2-manifest: views-3.2-timing $(U)/views/westbury.lef
	python3 flow/manifest.py $(R32_HANDOFF)/westbury_tile $(R32_HANDOFF)/westbury
	python3 eco/view_digest.py $(R32_HANDOFF)/westbury_tile --against runs/manifests/release_3_1_westbury_tile.tsv \
	  | tee $(R32_HANDOFF)/westbury_tile.against_3_1.txt
	python3 eco/view_digest.py $(R32_HANDOFF)/westbury --against runs/manifests/release_3_1_westbury.tsv \
	  | tee $(R32_HANDOFF)/westbury.against_3_1.txt
	python3 eco/lef_footprint.py $(R32_HANDOFF)/westbury/westbury.lef --against $(U)/views/westbury.lef
	@if grep -qvE '^views | same$$' $(R32_HANDOFF)/westbury_tile.against_3_1.txt; then \
	  echo "[release 3.2] the tile's views differ from release 3.1's"; exit 1; fi
	@for view in westbury.lef westbury.pins; do \
	  grep -qE "^ *$$view +same$$" $(R32_HANDOFF)/westbury.against_3_1.txt || \
	    { echo "[release 3.2] $$view differs from release 3.1's"; exit 1; }; \
	done
	@for view in westbury.v westbury.gds westbury.SS.spef westbury.TT.spef westbury.FF.spef; do \
	  grep -qE "^ *$$view +changed$$" $(R32_HANDOFF)/westbury.against_3_1.txt || \
	    { echo "[release 3.2] $$view is release 3.1's"; exit 1; }; \
	done
	@echo "[release 3.2] tile views and the top's footprint and pins as release 3.1's; netlist, GDS and SPEF changed"

# Synthesis settings of the changed top, which the proofs' hints repeat
westbury_3_2_MODULE := westbury
westbury_3_2_FILES = $(R32_FILES)
westbury_3_2_INCLUDES = $(R32_INCLUDES)
westbury_3_2_SYNTH_SDC := $(westbury_3_1_SYNTH_SDC)
westbury_3_2_SYNTH_LIBS := $(westbury_3_1_SYNTH_LIBS)
westbury_3_2_BLACKBOXES := $(westbury_3_1_BLACKBOXES)

# Settling time, flat timing by class and control reserve of the changed top with release 3.1's tile. The budget
# references and the spare fix cost are release 3.1's, since the change moves no cell and no clock wire.
R32_REPORTS = REPORTS_RELEASE=3_2 REPORTS_DIR=$(BUILD)/reports_3_2/3_2 REPORTS_TOP=$(BUILD)/signoff/$(R32) \
	REPORTS_TILE=$(BUILD)/signoff/westbury_tile_3_1 REPORTS_TOP_LAYOUT=$(R32_DIR) REPORTS_TILE_LAYOUT=$(S) \
	REPORTS_FLAT_SDC=$(westbury_3_1_SDC)

.PHONY: reports-3.2 checks-3.2 signoff
reports-3.2:
	$(MAKE) --no-print-directory report-settling report-flat-classes report-control $(R32_REPORTS)

# The project's checks on release 3.2 at 800 ps, the spare comparison and the timing reports
checks-3.2: sources-3.2
	FLAT_SDC=$(westbury_3_1_SDC) $(MAKE) --no-print-directory checks CHECK_TOP=$(BUILD)/signoff/$(R32) \
	  CHECK_TILE=$(BUILD)/signoff/westbury_tile_3_1 TOP_DEF=$(R32_DIR)/final/final.def TILE_DEF=$(S)/final/final.def \
	  TILE_LEF=$(S)/views/westbury_tile.lef RTL_FILES="$(R32_FILES)" CHECK_BUILD=$(BUILD)/checks_$(R32)
	$(MAKE) --no-print-directory spares-3.2 spares-bad-3.2 reports-3.2

# Release 3.2: build release 3.0's routed tile and top, release 3.1's tile and top on them, then the change on
# release 3.1's top; sign off release 3.1's tile and release 3.2's top with the release bars, prove the routed
# netlists, run the project's checks, and collect and compare the hand-off views
signoff: final-tile-3.0 final-3.0 design-3.1 gds-tile-3.1 views-tile-3.1 gds-3.1 design-3.2 synth-3.2 gds-3.2 views-3.2
	@status=0; \
	$(SIGNOFF) run signoff/westbury_tile_3_1.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(SIGNOFF) run signoff/$(R32).toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory equiv-final || status=1; \
	$(MAKE) --no-print-directory checks-3.2 || status=1; \
	$(MAKE) --no-print-directory views-3.2-manifest || status=1; \
	exit $$status

# Picture of the used spares and their new wires, committed under doc/images
.PHONY: picture-3.2
picture-3.2: doc/images/westbury_3_2.png

doc/images/westbury_3_2.png: $(R32_DIR)/final/final.def $(R32_DIR)/eco/nets.txt $(R32_CHANGES) flow/revision_picture.tcl
	@mkdir -p $(@D)
	$(call run_stage,$(R32),picture,PICTURE_LEFS="$(westbury_3_1_LEFS)" PICTURE_DEF=$< PICTURE_CHANGES=$(R32_CHANGES) \
	  PICTURE_NETS=$(R32_DIR)/eco/nets.txt PICTURE_OUT=$@ PICTURE_RESOLUTION=0.01 $(DRAW_GUI) flow/revision_picture.tcl)

# Sign-off's slack at the changed registers' data pins, release 3.1 against release 3.2; needs both tops signed off
.PHONY: report-revision-paths
report-revision-paths:
	@mkdir -p $(BUILD)/reports_3_2/3_2
	set -o pipefail; python3 checks/revision_paths.py --before $(BUILD)/signoff/westbury_3_1 --after $(BUILD)/signoff/$(R32) \
	  $(foreach bit,1 4 5,--pin 'u_regs.read_data[$(bit)]*/D') | tee $(BUILD)/reports_3_2/3_2/revision_paths.txt
