# Equivalence of the stitched tile

EQUIV_BUILD := $(BUILD)/equiv
EQUIV_WORK := $(EQUIV_BUILD)/westbury_tile/check
EQUIV_STAGED := $(EQUIV_BUILD)/westbury_tile/synth
EQUIV_CLOCKS := clk
EQUIV_REMOVE := scan_out
# Either tile level: release 3.0 synthesizes its tile exactly as releases 1.0 to 2.0 do
EQUIV_TILE_LEVEL ?= westbury_tile
EQUIV_BUDGET_S := 900
EQUIV_LIBS := $(foreach vt,RVT LVT SLVT,$(addprefix $(PLATFORM)/lib/NLDM/asap7sc7p5t_,\
	INVBUF_$(vt)_SS_nldm_220122.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz \
	OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib))

equiv_empty :=
equiv_comma := ,
equiv_quoted = $(subst $(equiv_empty) $(equiv_empty),$(equiv_comma),$(foreach item,$(1),'$(item)'))

# The checker refuses paths through links and inputs beside its job, so it runs in the
# real folder of the job with its inputs in in/
.PHONY: equiv-tile
equiv-tile: $(BUILD)/$(EQUIV_TILE_LEVEL)/5_scan_stitch.odb
	@rm -rf $(EQUIV_WORK)
	@mkdir -p $(EQUIV_WORK)/in

	@echo "[equiv] synthesis with stages in $(EQUIV_BUILD)"
	@$(MAKE) --no-print-directory BUILD=$(EQUIV_BUILD) SYNTHESIZE='$(SYNTHESIZE_STAGES)' $(EQUIV_STAGED)/synth.v
	@cmp -s $(EQUIV_STAGED)/synth.v $(BUILD)/$(EQUIV_TILE_LEVEL)/synth/synth.v || \
	  { echo "[equiv] the staged synthesis differs from $(BUILD)/$(EQUIV_TILE_LEVEL)/synth/synth.v"; exit 1; }
	@cp -r $(EQUIV_STAGED)/stages $(EQUIV_WORK)/in/stages

	@echo "[equiv] netlists from $(BUILD)/$(EQUIV_TILE_LEVEL)/5_scan_stitch.odb"
	@$($(EQUIV_TILE_LEVEL)_ENV) EQUIV_DB=$(BUILD)/$(EQUIV_TILE_LEVEL)/5_scan_stitch.odb EQUIV_OUT=$(EQUIV_WORK)/in EQUIV_REMOVE='$(EQUIV_REMOVE)*' \
	  $(PNR) tools/equiv.tcl > $(EQUIV_WORK)/netlist.log 2>&1 || { tail -20 $(EQUIV_WORK)/netlist.log; exit 1; }

	@echo "[equiv] reference from the RTL"
	@$(REFERENCE) --top westbury_tile $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port $(EQUIV_REMOVE) \
	  $(addprefix -I ,$(westbury_tile_INCLUDES)) --findings $(EQUIV_WORK)/in/findings.txt -o $(EQUIV_WORK)/in/ref.v \
	  $(westbury_tile_FILES) > $(EQUIV_WORK)/reference.log 2>&1 || { tail -20 $(EQUIV_WORK)/reference.log; exit 1; }

	@sed -e "s|@TOP@|westbury_tile|" -e "s|@LIBERTY@|$(call equiv_quoted,$(EQUIV_LIBS))|" \
	  -e "s|@CLOCKS@|$(call equiv_quoted,$(EQUIV_CLOCKS))|" -e "s|@BUDGET@|$(EQUIV_BUDGET_S)|" -e "s|@THREADS@|$(THREADS)|" \
	  tools/equiv.yaml > $(EQUIV_WORK)/job.yaml

	@echo "[equiv] checking in $(EQUIV_WORK)"
	@cd "$$(realpath $(EQUIV_WORK))" && $(EQUIVALENCE) job.yaml > run.log 2>&1; status=$$?; \
	  tail -3 run.log; \
	  if [ $$status -ne 0 ]; then echo "[equiv] not proved (exit $$status), see $(EQUIV_WORK)/run.log"; exit 1; fi
	@echo "[equiv] the stitched tile equals its RTL"

# Equivalence of the routed levels
EQUIV_FINAL := $(EQUIV_BUILD)/final
EQUIV_FINAL_JOB := tools/equiv_final.yaml
EQUIV_NETLIST := tools/equiv.tcl
EQUIV_SPARES :=
EQUIV_VERDICT := python3 tools/equiv_verdict.py

westbury_tile_EQUIV_CLOCKS := clk
westbury_tile_EQUIV_CONTROL := on
westbury_tile_EQUIV_LIBS := $(EQUIV_LIBS)
westbury_tile_EQUIV_BOXES :=
westbury_EQUIV_CLOCKS := clk cfg_clk
westbury_EQUIV_CONTROL := off
westbury_EQUIV_LIBS := $(EQUIV_LIBS) $(SRAM_LIBS)
westbury_EQUIV_BOXES := westbury_tile

# Netlist, reference and job of one level in a clean folder
# $(1) level, $(2) folder, and optionally $(3) database, $(4) RTL files, $(5) include folders
define equiv_final_inputs
	@test -f $(or $(3),$(BUILD)/$(1)/final/final.odb) || { echo "[equiv] $(or $(3),$(BUILD)/$(1)/final/final.odb) is missing"; exit 1; }
	@rm -rf $(2)
	@mkdir -p $(2)/in

	@echo "[equiv] netlist from $(or $(3),$(BUILD)/$(1)/final/final.odb)"
	@$($(1)_ENV) EQUIV_DB=$(or $(3),$(BUILD)/$(1)/final/final.odb) EQUIV_OUT=$(2)/in EQUIV_REMOVE='$(EQUIV_REMOVE)*' \
	  EQUIV_SPARES='$(EQUIV_SPARES)' $(PNR) $(EQUIV_NETLIST) > $(2)/netlist.log 2>&1 || { tail -20 $(2)/netlist.log; exit 1; }
	@grep -E '^(left out|removed|cut out)' $(2)/netlist.log | sed 's/^/[equiv]   /'

	@echo "[equiv] reference of $(1) from $(if $(4),$(firstword $(4)) and the rest of its RTL,the RTL)$(if $($(1)_EQUIV_BOXES), with $($(1)_EQUIV_BOXES) as a box)"
	@$(REFERENCE) --top $(1) $(addprefix --lib ,$($(1)_EQUIV_LIBS)) $(addprefix --blackbox ,$($(1)_EQUIV_BOXES)) \
	  --remove-port $(EQUIV_REMOVE) $(addprefix -I ,$(or $(5),$($(1)_INCLUDES))) --findings $(2)/in/findings.txt -o $(2)/in/ref.v \
	  $(or $(4),$($(1)_FILES)) > $(2)/reference.log 2>&1 || { tail -20 $(2)/reference.log; exit 1; }

	@sed -e "s|@TOP@|$(1)|" -e "s|@LIBERTY@|$(call equiv_quoted,$($(1)_EQUIV_LIBS))|" \
	  -e "s|@CLOCKS@|$(call equiv_quoted,$($(1)_EQUIV_CLOCKS))|" -e "s|@CONTROL_RULE@|$($(1)_EQUIV_CONTROL)|" \
	  -e "s|@BUDGET@|$(EQUIV_BUDGET_S)|" -e "s|@THREADS@|$(THREADS)|" $(EQUIV_FINAL_JOB) > $(2)/job.yaml
endef

# Run the job of a folder and judge its report
# $(1) label, $(2) folder, $(3) expected verdict
define equiv_final_run
	@echo "[equiv] checking $(1) in $(2)"
	@status=0; (cd "$$(realpath $(2))" && $(EQUIVALENCE) job.yaml > run.log 2>&1) || status=$$?; \
	  $(EQUIV_VERDICT) $(2)/report.json --label '$(1)' --status $$status --expect $(3) \
	  || { tail -3 $(2)/run.log; echo "[equiv] $(1): see $(2)/run.log"; exit 1; }
endef

# equiv-final proves the current release, 3.2.1: release 3.1's tile against release 1.1's RTL and the new top
# against release 3.2.1's. equiv-final-3.1 proves release 3.1's tile and top with their spare cells against release
# 1.1's RTL, and equiv-final-3.0 proves release 3.0 the same way. equiv-final-2.0
# proves release 2.0 (release 1.0's tile and the compact top), equiv-final-1.1 release 1.1 (the tile, the
# revised top, and release 1.0's top against the revised RTL), and equiv-final-1.0 release 1.0's two levels.
.PHONY: equiv-final equiv-final-3.1 equiv-final-3.0 equiv-final-2.0 equiv-final-1.1 equiv-final-1.0 equiv-final-tile \
	equiv-final-top equiv-final-bad equiv-2.0 equiv-tile-3.0 equiv-3.0 equiv-tile-3.1 equiv-3.1 equiv-3.2 equiv-3.2-start
equiv-final: equiv-tile-3.1 equiv-3.2 equiv-3.2-start
equiv-final-3.1: equiv-tile-3.1 equiv-3.1
equiv-final-3.0: equiv-tile-3.0 equiv-3.0
equiv-final-2.0: equiv-final-tile equiv-2.0
equiv-final-1.1: equiv-final-tile equiv-rev equiv-rev-start
equiv-final-1.0: equiv-final-tile equiv-final-top

# Only the final database is read, so the layout is never rebuilt from here
equiv-final-tile:
	$(call equiv_final_inputs,westbury_tile,$(EQUIV_FINAL)/westbury_tile)
	$(call equiv_final_run,westbury_tile,$(EQUIV_FINAL)/westbury_tile,EQUIVALENT)
	@echo "[equiv] the routed tile equals its RTL"

# The tiles and SRAMs are boxes compared at their pins. With two clocks the control rule is off, so glitches
# and clock crossings are not checked here
equiv-final-top:
	$(call equiv_final_inputs,westbury,$(EQUIV_FINAL)/westbury)
	$(call equiv_final_run,westbury,$(EQUIV_FINAL)/westbury,EQUIVALENT)
	@echo "[equiv] the routed top equals its RTL"

# Turn the tile's first AND2 into an OR2, which the check must refute
equiv-final-bad:
	$(call equiv_final_inputs,westbury_tile,$(EQUIV_FINAL)/bad)
	@echo "[equiv] one AND2 of the routed tile made an OR2"
	@cp $(EQUIV_FINAL)/bad/in/netlist.v $(EQUIV_FINAL)/bad/routed.v
	@sed -E -i '0,/^ AND2x2_(ASAP7_75t_(R|L|SL) )/s//OR2x2_\1/' $(EQUIV_FINAL)/bad/in/netlist.v
	@changed=$$(diff $(EQUIV_FINAL)/bad/routed.v $(EQUIV_FINAL)/bad/in/netlist.v | grep '^>'); \
	  [ -n "$$changed" ] || { echo "[equiv] no AND2 found in the netlist"; exit 1; }; \
	  echo "[equiv]   $$changed"
	$(call equiv_final_run,westbury_tile with one OR2,$(EQUIV_FINAL)/bad,NOT-EQUIVALENT)
	@echo "[equiv] the check refuted the changed tile as expected"

# Release 1.1: its routed top against its RTL, and release 1.0's routed top against the same RTL. The last must
# differ, and must be equal once the changed registers' data inputs are cut in both, so that the patch changed
# nothing but those registers.
.PHONY: equiv-rev equiv-rev-start equiv-rev-start-bad
equiv-rev: rev-sources
	$(call equiv_final_inputs,westbury,$(EQUIV_FINAL)/$(REV),$(REV_DIR)/final/final.odb,$(REV_FILES),$(REV_INCLUDES))
	$(call equiv_final_run,$(REV),$(EQUIV_FINAL)/$(REV),EQUIVALENT)
	@echo "[equiv] the revision's routed top equals its RTL"

equiv-rev-start: rev-sources
	$(call equiv_final_inputs,westbury,$(EQUIV_FINAL)/$(REV)_start,$(W)/final/final.odb,$(REV_FILES),$(REV_INCLUDES))
	$(call equiv_final_run,release 1.0 against $(REV),$(EQUIV_FINAL)/$(REV)_start,NOT-EQUIVALENT)
	@rm -rf $(EQUIV_FINAL)/$(REV)_cut
	@mkdir -p $(EQUIV_FINAL)/$(REV)_cut/in
	@cp $(EQUIV_FINAL)/$(REV)_start/job.yaml $(EQUIV_FINAL)/$(REV)_cut/
	@cp $(EQUIV_FINAL)/$(REV)_start/in/ref.v.boxes $(EQUIV_FINAL)/$(REV)_cut/in/
	@for design in ref netlist; do \
	  python3 eco/cut_registers.py $(EQUIV_FINAL)/$(REV)_start/in/$$design.v $(addprefix --register ,$(REV_CUT)) \
	    --out $(EQUIV_FINAL)/$(REV)_cut/in/$$design.v | sed 's/^/[equiv]   /' || exit 1; \
	done
	$(call equiv_final_run,release 1.0 against $(REV) with $(REV_CUT) cut,$(EQUIV_FINAL)/$(REV)_cut,EQUIVALENT)
	@echo "[equiv] release 1.0 differs from the revision's RTL only in the next state of $(REV_CUT)"

# With only the first counter cut, release 1.0 must still differ from the revision's RTL
equiv-rev-start-bad: rev-sources
	$(call equiv_final_inputs,westbury,$(EQUIV_FINAL)/$(REV)_bad,$(W)/final/final.odb,$(REV_FILES),$(REV_INCLUDES))
	@for design in ref netlist; do \
	  python3 eco/cut_registers.py $(EQUIV_FINAL)/$(REV)_bad/in/$$design.v --register $(firstword $(REV_CUT)) \
	    --out $(EQUIV_FINAL)/$(REV)_bad/in/$$design.cut.v | sed 's/^/[equiv]   /' || exit 1; \
	  mv $(EQUIV_FINAL)/$(REV)_bad/in/$$design.cut.v $(EQUIV_FINAL)/$(REV)_bad/in/$$design.v; \
	done
	$(call equiv_final_run,release 1.0 against $(REV) with only $(firstword $(REV_CUT)) cut,$(EQUIV_FINAL)/$(REV)_bad,NOT-EQUIVALENT)
	@echo "[equiv] the check refuted release 1.0 with one counter left in, as expected"

# Release 2.0: the compact top's routed netlist against release 1.1's RTL
equiv-2.0: rev-sources
	$(call equiv_final_inputs,westbury,$(EQUIV_FINAL)/westbury_2_0,$(BUILD)/westbury_2_0/final/final.odb,$(REV_FILES),$(REV_INCLUDES))
	$(call equiv_final_run,westbury_2_0,$(EQUIV_FINAL)/westbury_2_0,EQUIVALENT)
	@echo "[equiv] release 2.0's routed top equals its RTL"

# Release 3.0: the grade's tile and top against release 1.1's RTL, the tile's files from the patched copy
equiv-tile-3.0: rev-sources
	$(call equiv_final_inputs,westbury_tile,$(EQUIV_FINAL)/westbury_tile_3_0,$(BUILD)/westbury_tile_3_0/final/final.odb,$(addprefix $(REV_SRC)/,$(westbury_tile_FILES)),$(REV_SRC)/rtl)
	$(call equiv_final_run,westbury_tile_3_0,$(EQUIV_FINAL)/westbury_tile_3_0,EQUIVALENT)
	@echo "[equiv] release 3.0's routed tile equals its RTL"

equiv-3.0: rev-sources
	$(call equiv_final_inputs,westbury,$(EQUIV_FINAL)/westbury_3_0,$(BUILD)/westbury_3_0/final/final.odb,$(REV_FILES),$(REV_INCLUDES))
	$(call equiv_final_run,westbury_3_0,$(EQUIV_FINAL)/westbury_3_0,EQUIVALENT)
	@echo "[equiv] release 3.0's routed top equals its RTL"

# Release 3.1: release 3.0 with spare cells. The spare flops have no partner in the RTL and left the search with
# no relation between the registers, so these proofs take synthesis's stages as hints, which the checker does not
# believe but follows, as the proof of the stitched tile does.
# $(1) level, $(2) folder
define equiv_staged_hints
	@echo "[equiv] synthesis of $(1) with stages, for hints"
	@rm -rf $(2)/staged
	@mkdir -p $(2)/staged
	@SIGNOFF_MODE=func SYNTH_TOP=$($(1)_MODULE) SYNTH_NETLIST=$(2)/staged/synth.v SYNTH_REPORTS=$(2)/staged \
	  SYNTH_LIB_DIR=$(PLATFORM)/lib/NLDM SYNTH_FILES="$($(1)_FILES)" SYNTH_INCLUDES="$($(1)_INCLUDES)" \
	  SYNTH_SDC=$($(1)_SYNTH_SDC) SYNTH_MACRO_LIBS="$($(1)_SYNTH_LIBS)" SYNTH_BLACKBOXES="$($(1)_BLACKBOXES)" \
	  $(SYNTHESIZE_STAGES) > $(2)/staged/synth.log 2>&1 || { tail -20 $(2)/staged/synth.log; exit 1; }
	@cmp -s $(2)/staged/synth.v $(BUILD)/$(1)/synth/synth.v || \
	  { echo "[equiv] the staged synthesis differs from $(BUILD)/$(1)/synth/synth.v"; exit 1; }
	@mv $(2)/staged/stages $(2)/in/stages
	@echo "hints: ['in/stages']" >> $(2)/job.yaml
endef

equiv-tile-3.1: rev-sources
	$(call equiv_final_inputs,westbury_tile,$(EQUIV_FINAL)/westbury_tile_3_1,$(BUILD)/westbury_tile_3_1/final/final.odb,$(addprefix $(REV_SRC)/,$(westbury_tile_FILES)),$(REV_SRC)/rtl)
	$(call equiv_staged_hints,westbury_tile_3_1,$(EQUIV_FINAL)/westbury_tile_3_1)
	$(call equiv_final_run,westbury_tile_3_1,$(EQUIV_FINAL)/westbury_tile_3_1,EQUIVALENT)
	@echo "[equiv] release 3.1's routed tile equals its RTL"

# The top's proof with its spares left no relation between the registers, with or without the hints, so its
# copy of the netlist leaves the spare cells out, with each chain net that a spare flop drove held at 0
equiv-3.1: EQUIV_NETLIST := tools/equiv_spares.tcl
equiv-3.1: EQUIV_SPARES := spare_*
equiv-3.1: rev-sources
	$(call equiv_final_inputs,westbury,$(EQUIV_FINAL)/westbury_3_1,$(BUILD)/westbury_3_1/final/final.odb,$(REV_FILES),$(REV_INCLUDES))
	$(call equiv_staged_hints,westbury_3_1,$(EQUIV_FINAL)/westbury_3_1)
	$(call equiv_final_run,westbury_3_1,$(EQUIV_FINAL)/westbury_3_1,EQUIVALENT)
	@echo "[equiv] release 3.1's routed top equals its RTL"

# Release 3.2.1: the new top against its patched RTL, on the whole routed netlist with the unused spares left as they
# are, with synthesis's stages as hints
equiv-3.2: sources-3.2
	$(call equiv_final_inputs,westbury,$(EQUIV_FINAL)/westbury_3_2,$(R32_DIR)/final/final.odb,$(R32_FILES),$(R32_INCLUDES))
	$(call equiv_staged_hints,westbury_3_2,$(EQUIV_FINAL)/westbury_3_2)
	$(call equiv_final_run,westbury_3_2,$(EQUIV_FINAL)/westbury_3_2,EQUIVALENT)
	@echo "[equiv] release 3.2.1's routed top equals its RTL"

# Release 3.1's routed top, which lacks the register and the mends, must differ from release 3.2.1's RTL
equiv-3.2-start: sources-3.2
	$(call equiv_final_inputs,westbury,$(EQUIV_FINAL)/westbury_3_2_start,$(U)/final/final.odb,$(R32_FILES),$(R32_INCLUDES))
	$(call equiv_staged_hints,westbury_3_2,$(EQUIV_FINAL)/westbury_3_2_start)
	$(call equiv_final_run,release 3.1 against the RTL of release 3.2.1,$(EQUIV_FINAL)/westbury_3_2_start,NOT-EQUIVALENT)
	@echo "[equiv] the check refuted release 3.1's top against release 3.2.1's RTL, as expected"
