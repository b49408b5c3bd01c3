# Equivalence of the stitched tile

EQUIV_BUILD := $(BUILD)/equiv
EQUIV_WORK := $(EQUIV_BUILD)/westbury_tile/check
EQUIV_STAGED := $(EQUIV_BUILD)/westbury_tile/synth
EQUIV_CLOCKS := clk
EQUIV_REMOVE := scan_out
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
equiv-tile: $(BUILD)/westbury_tile/5_scan_stitch.odb
	@rm -rf $(EQUIV_WORK)
	@mkdir -p $(EQUIV_WORK)/in

	@echo "[equiv] synthesis with stages in $(EQUIV_BUILD)"
	@$(MAKE) --no-print-directory BUILD=$(EQUIV_BUILD) SYNTHESIZE='$(SYNTHESIZE_STAGES)' $(EQUIV_STAGED)/synth.v
	@cmp -s $(EQUIV_STAGED)/synth.v $(BUILD)/westbury_tile/synth/synth.v || \
	  { echo "[equiv] the staged synthesis differs from $(BUILD)/westbury_tile/synth/synth.v"; exit 1; }
	@cp -r $(EQUIV_STAGED)/stages $(EQUIV_WORK)/in/stages

	@echo "[equiv] netlists from $(BUILD)/westbury_tile/5_scan_stitch.odb"
	@$(westbury_tile_ENV) EQUIV_DB=$(BUILD)/westbury_tile/5_scan_stitch.odb EQUIV_OUT=$(EQUIV_WORK)/in EQUIV_REMOVE='$(EQUIV_REMOVE)*' \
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
