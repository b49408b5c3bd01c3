# Release 1.1: release 1.0 with a functional ECO of the register port

REV := westbury_1_1
REV_PATCHES := eco/$(REV)
REV_DIR := $(BUILD)/$(REV)
REV_SRC := $(REV_DIR)/src
REV_DESIGN := $(REV_SRC)/design.json
REV_COPIED := $(wildcard rtl/*.v rtl/*.vh model/*.py tb/*.sv tb/*/*.v tests/cases/*.*)

REV_INPUTS = $(call stamp,$(wildcard $(REV_PATCHES)/*.patch) eco/revision_design.py design.json $(REV_COPIED))

# Apply the patches to a copy of the sources, never to the checkout
$(REV_DESIGN): $(REV_INPUTS)
	@rm -rf $(REV_SRC)
	@mkdir -p $(REV_SRC)/tests
	@cp -r rtl model tb $(REV_SRC)/
	@cp -r tests/cases $(REV_SRC)/tests/
	@for part in rtl model bench; do \
	  test ! -f $(REV_PATCHES)/$$part.patch && continue; \
	  echo "[$(REV)] applying $(REV_PATCHES)/$$part.patch"; \
	  patch -p1 --no-backup-if-mismatch -s -d $(REV_SRC) < $(REV_PATCHES)/$$part.patch || exit 1; \
	done
	@if [ -f $(REV_PATCHES)/model.patch ]; then \
	  echo "[$(REV)] cases from the patched model"; \
	  python3 $(REV_SRC)/model/gen_cases.py > $(REV_SRC)/gen_cases.log || exit 1; \
	fi
	@python3 eco/revision_design.py design.json --copy $(REV_SRC) --out $@

.PHONY: rev-sources
rev-sources: $(REV_DESIGN)

# Synthesis of the patched top, the reference of the ECO and of the revision's equivalence
REV_FILES = $(call json_files,$(REV_DESIGN))
REV_INCLUDES = $(call json_includes,$(REV_DESIGN))

$(REV_DIR)/synth/synth.v: $(REV_DESIGN) $(REV_INPUTS) $(call stamp,tools/synth.tcl constraints/westbury.sdc $(westbury_SYNTH_LIBS))
	@mkdir -p $(@D)
	$(call run_stage,$(REV),synth,SIGNOFF_MODE=func SYNTH_TOP=westbury SYNTH_NETLIST=$@ SYNTH_REPORTS=$(@D) \
	  SYNTH_LIB_DIR=$(PLATFORM)/lib/NLDM SYNTH_FILES="$(REV_FILES)" SYNTH_INCLUDES="$(REV_INCLUDES)" \
	  SYNTH_SDC=constraints/westbury.sdc SYNTH_MACRO_LIBS="$(westbury_SYNTH_LIBS)" SYNTH_BLACKBOXES="$(westbury_BLACKBOXES)" \
	  $(SYNTHESIZE))

.PHONY: rev-synth
rev-synth: views-tile $(REV_DIR)/synth/synth.v

# Difference of the cones, then the ECO on release 1.0's routed top
REV_ENV = FLOW_LEVEL=westbury FLOW_RESULTS=$(REV_DIR) FLOW_THREADS=$(THREADS) SIGNOFF_MODE=func \
	FLOW_NETLIST=$(REV_DIR)/synth/synth.v FLOW_SDC=constraints/westbury.sdc \
	FLOW_MACRO_LEFS="$(westbury_LEFS)" FLOW_MACRO_LIBS="$(westbury_LIBS)"
REV_CUT := u_regs.killed_pixels u_regs.groups
REV_REGISTERS := $(addsuffix *,$(REV_CUT))
REV_COMMON = $(call stamp,flow/settings/$(REV).tcl) $(westbury_COMMON)

$(REV_DIR)/eco/plan.tcl: $(call stamp,$(REV_DIR)/synth/synth.v eco/cone_patch.py $(CELL_LEFS))
	@mkdir -p $(@D)
	$(call run_stage,$(REV),eco_plan,python3 eco/cone_patch.py $(REV_DIR)/synth/synth.v $(addprefix --lef ,$(CELL_LEFS)) \
	  $(addprefix --register ,$(REV_REGISTERS)) --out $(REV_DIR)/eco/plan.json --tcl $@)

$(REV_DIR)/eco/expected.txt: $(call stamp,$(W)/final/final.odb $(REV_DIR)/eco/plan.tcl flow/functional_eco.tcl) $(REV_COMMON)
	$(call run_stage,$(REV),eco_expected,$(REV_ENV) ECO_START=$(W)/final/final.odb ECO_PLAN=$(REV_DIR)/eco/plan.tcl \
	  ECO_REPORT=$@ ECO_EXPECT_ONLY=1 $(PNR) flow/functional_eco.tcl)
	@head -1 $@

$(REV_DIR)/final/final.odb: $(REV_DIR)/eco/expected.txt $(call stamp,$(W)/final/final.odb $(REV_DIR)/eco/plan.tcl \
	flow/functional_eco.tcl) $(REV_COMMON)
	@mkdir -p $(@D)
	$(call run_stage,$(REV),eco,$(REV_ENV) ECO_START=$(W)/final/final.odb ECO_PLAN=$(REV_DIR)/eco/plan.tcl \
	  ECO_REPORT=$(REV_DIR)/eco/found.txt $(PNR) flow/functional_eco.tcl)
	@grep -v '^remove ' $(REV_DIR)/eco/found.txt

$(REV_DIR)/final/final.def $(REV_DIR)/final/final.v: $(REV_DIR)/final/final.odb
	@test -f $@

$(REV_DIR)/final/final.gds: $(call stamp,$(REV_DIR)/final/final.odb flow/gds.py $(westbury_LEFS) $(westbury_GDS))
	$(call run_stage,$(REV),gds,$(GDS_PYTHON) flow/gds.py --def $(REV_DIR)/final/final.def --out $@ \
	  --tech $(PLATFORM)/KLayout/asap7.lyt $(addprefix --lef ,$(CELL_LEFS) $(westbury_LEFS)) \
	  $(addprefix --gds ,$(CELL_GDS) $(westbury_GDS)) --allow-empty fakeram)

$(REV_DIR)/views/westbury_%.lib: $(call stamp,$(REV_DIR)/final/final.odb flow/views.tcl) $(REV_COMMON)
	@mkdir -p $(@D)
	$(call run_stage,$(REV),views_$*,$(REV_ENV) FLOW_CORNER=$(call view_corner,$*) FLOW_VIEW_NAME=$* \
	  FLOW_VIEWS=$(REV_DIR)/views $(PNR) flow/views.tcl)

$(REV_DIR)/views/westbury.lef: $(REV_DIR)/views/westbury_slow.lib
	@test -f $@

.PHONY: rev-plan rev-expected rev-eco rev-gds rev-views
rev-plan: rev-synth $(REV_DIR)/eco/plan.tcl
rev-expected: gds-top rev-plan $(REV_DIR)/eco/expected.txt
rev-eco: rev-expected $(REV_DIR)/final/final.odb
rev-gds: gds-tile rev-eco $(REV_DIR)/final/final.gds
rev-views: rev-eco $(addprefix $(REV_DIR)/views/westbury,.lef _slow.lib _typical.lib _fast.lib)

# Hand-off views of release 1.1: the tile's as release 1.0 builds them, and the revised top's
REV_HANDOFF := $(BUILD)/views_$(REV)
REV_SIGNOFF := $(BUILD)/signoff/$(REV)

$(REV_DIR)/views/westbury.%.sdc: $(call stamp,$(REV_DIR)/final/final.odb flow/handoff_sdc.tcl $(HANDOFF_CONSTRAINTS)/westbury.sdc \
	/opt/signoff/sdc.tcl $(REV_SIGNOFF)/parasitics/SS.spef $(REV_SIGNOFF)/parasitics/FF.spef) $(REV_COMMON)
	@mkdir -p $(@D)
	$(call run_stage,$(REV),handoff_sdc_$*,$(REV_ENV) SIGNOFF_MODE=$* FLOW_SDC=$(HANDOFF_CONSTRAINTS)/westbury.sdc \
	  FLOW_SPEF=$(REV_SIGNOFF)/parasitics/@CORNER@.spef FLOW_HANDOFF_SDC=$@ $(PNR) flow/handoff_sdc.tcl)
	@if grep -E '^\[WARNING STA-[0-9]+\] .* not found' $(REV_DIR)/logs/handoff_sdc_$*.log; then \
	  rm -f $@; echo "[$(REV)] $(HANDOFF_CONSTRAINTS)/westbury.sdc names objects that the layout lacks"; exit 1; fi

rev_handoff_sdcs := $(foreach mode,$(handoff_modes),$(T)/views/westbury_tile.$(mode).sdc $(REV_DIR)/views/westbury.$(mode).sdc)

.PHONY: rev-handoff-collect rev-handoff-timing rev-views-manifest
rev-handoff-collect: gds-tile views-tile rev-gds rev-views $(rev_handoff_sdcs)
	@for pair in westbury_tile:$(T):$(BUILD)/signoff/westbury_tile westbury:$(REV_DIR):$(REV_SIGNOFF); do \
	  IFS=: read -r level dir signed <<< "$$pair"; \
	  out=$(REV_HANDOFF)/$$level; rm -rf $$out; mkdir -p $$out; \
	  for spef in SS TT FF; do \
	    test -f $$signed/parasitics/$$spef.spef || { echo "no $$spef.spef in $$signed: run its sign-off first"; exit 1; }; \
	    cp $$signed/parasitics/$$spef.spef $$out/$$level.$$spef.spef; \
	  done; \
	  cp $$dir/final/final.gds $$out/$$level.gds; \
	  cp $$dir/final/final.v $$out/$$level.v; \
	  cp $$dir/views/$$level.lef $$dir/views/$$level.pins $$out/; \
	  for corner in $(corners); do cp $$dir/views/$${level}_$$corner.lib $$out/; done; \
	  for mode in $(handoff_modes); do cp $$dir/views/$$level.$$mode.sdc $$out/; done; \
	  echo "[$$level] views of release 1.1 in $$out"; \
	done

rev-handoff-timing: rev-handoff-collect
	python3 checks/handoff_timing.py --views $(REV_HANDOFF) --signoff $(BUILD)/signoff --name westbury=$(REV) \
	  --logs $(BUILD)/handoff_timing_$(REV) --sta "$(STA)" --jobs $(THREADS)

# Manifest of the views, and which of them differ from release 1.0's once GDS and SPEF lose their date stamps.
# The tile's must all be the same.
rev-views-manifest: rev-handoff-timing
	python3 flow/manifest.py $(REV_HANDOFF)/westbury_tile $(REV_HANDOFF)/westbury
	python3 eco/view_digest.py $(REV_HANDOFF)/westbury_tile --against runs/manifests/release_1_0_westbury_tile.tsv \
	  | tee $(REV_HANDOFF)/westbury_tile.against_1_0.txt
	@if grep -qvE '^views | same$$' $(REV_HANDOFF)/westbury_tile.against_1_0.txt; then \
	  echo "[$(REV)] the tile's views differ from release 1.0's"; exit 1; fi
	python3 eco/view_digest.py $(REV_HANDOFF)/westbury --against runs/manifests/release_1_0_westbury.tsv \
	  | tee $(REV_HANDOFF)/westbury.against_1_0.txt

# The project's checks on the revised top
.PHONY: rev-checks
rev-checks: rev-sources
	$(MAKE) --no-print-directory checks CHECK_TOP=$(REV_SIGNOFF) TOP_DEF=$(REV_DIR)/final/final.def \
	  RTL_FILES="$(REV_FILES)" CHECK_BUILD=$(BUILD)/checks_$(REV)

# The tile comparison must fail when one digest of release 1.0 differs
.PHONY: rev-views-bad
rev-views-bad:
	@test -d $(REV_HANDOFF)/westbury_tile || { echo "no $(REV_HANDOFF)/westbury_tile: run make signoff-1.1 first"; exit 1; }
	@mkdir -p $(BUILD)/checks_$(REV)
	@awk -F'\t' 'NR == 2 { $$2 = (substr($$2, 1, 1) == "f" ? "0" : "f") substr($$2, 2) } { print $$1 "\t" $$2 }' runs/manifests/release_1_0_westbury_tile.tsv \
	  > $(BUILD)/checks_$(REV)/tile_digests_bad.tsv
	@echo "[case] the tile's views against a release 1.0 digest with one changed hex digit"
	@python3 eco/view_digest.py $(REV_HANDOFF)/westbury_tile --against $(BUILD)/checks_$(REV)/tile_digests_bad.tsv \
	  > $(BUILD)/checks_$(REV)/tile_digests_bad.txt
	@cat $(BUILD)/checks_$(REV)/tile_digests_bad.txt
	@if grep -qvE '^views | same$$' $(BUILD)/checks_$(REV)/tile_digests_bad.txt; then \
	  echo "[case] the comparison found the changed view, as expected"; \
	else echo "[case] the comparison passed a changed view"; exit 1; fi

# Picture of the new cells among release 1.0's, committed under doc/images
.PHONY: rev-picture
rev-picture: doc/images/westbury_1_1_eco.png

doc/images/westbury_1_1_eco.png: $(REV_DIR)/final/final.def flow/eco_picture.tcl
	@mkdir -p $(@D)
	$(call run_stage,$(REV),picture,PICTURE_LEFS="$(westbury_LEFS)" PICTURE_DEF=$< PICTURE_CELLS='eco1_*' PICTURE_OUT=$@ \
	  PICTURE_RESOLUTION=0.04 $(DRAW_GUI) flow/eco_picture.tcl)
