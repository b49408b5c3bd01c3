# Continuous integration

include tools/equiv.mk

CI_LOGS := $(BUILD)/ci
SIGNOFF_JOBS ?= 3
CI_SIGNOFF_CHECKS := lock,design,bench,coverage,mutants
GATE_CASES := tests/cases/flow_gate

# Run one step under a banner, with its result and time
# A failed step does not stop the later ones, so one run shows every failure.
# $(1) number, $(2) title, $(3) make targets
define ci_step
	@echo; echo "==== step $(1): $(2)"
	@start=$$(date +%s); \
	  if $(MAKE) --no-print-directory -k $(3); then result=PASS; else result=FAIL; fi; \
	  seconds=$$(( $$(date +%s) - start )); \
	  echo "==== step $(1): $(2): $$result in $$seconds s"; \
	  printf '%s|%s|%s\n' "$(1) $(2)" $$result $$seconds >> $(CI_LOGS)/steps.txt
endef

.PHONY: ci ci-tools ci-model ci-fma32 ci-signoff ci-gate ci-equiv ci-early ci-floorplan ci-pipes flow-gate-tile \
	check-flow-gate-bad

ci: ci-tools
	@rm -rf $(CI_LOGS)
	@mkdir -p $(CI_LOGS)
	$(call ci_step,1,model unit tests,ci-model)
	$(call ci_step,2,fma32 testbench,ci-fma32)
	$(call ci_step,3,sign-off of the sources,ci-signoff)
	$(call ci_step,4,release 3.1's tile flow to the scan stitch and its gate,ci-gate)
	$(call ci_step,5,equivalence of release 3.1's stitched tile,ci-equiv)
	$(call ci_step,6,early sign-off of release 3.1's levels and release 3.2.1's top,ci-early)
	$(call ci_step,7,floorplan and spare checks of releases 3.1 and 3.2.1,ci-floorplan)
	$(call ci_step,8,release 3.2.1's feeder netlist and bench with one and two pipelines,ci-pipes)
	@echo; echo "==== summary"
	@total=0; failed=0; \
	  while IFS='|' read -r step result seconds; do \
	    printf '  %-52s %-5s %5s s\n' "$$step" $$result $$seconds; \
	    total=$$(( total + seconds )); \
	    [ $$result = PASS ] || failed=$$(( failed + 1 )); \
	  done < $(CI_LOGS)/steps.txt; \
	  printf '  %-52s %-5s %5s s\n' total "" $$total; \
	  echo "steps: $$(( 8 - failed )) passed, $$failed failed"; \
	  [ $$failed -eq 0 ]

# Stop before the first step if a tool or the platform is missing
ci-tools:
	@missing=0; \
	  for tool in python3 signoff $(SYNTH_TOOL) $(PNR_TOOL) $(SIM_TOOL) $(EQUIV_TOOL); do \
	    if path=$$(command -v $$tool); then echo "$$tool: $$path"; else echo "$$tool: not found"; missing=1; fi; \
	  done; \
	  if [ ! -d $(PLATFORM) ]; then echo "platform: $(PLATFORM) not found"; missing=1; fi; \
	  exit $$missing

ci-model: rev-sources sources-3.2
	python3 -m pytest -q model/
	python3 -m pytest -q $(REV_SRC)/model/
	python3 -m pytest -q $(R32_SRC)/model/

ci-fma32:
	@mkdir -p $(CI_LOGS)
	@echo "[fma32] tests/fma32_tb.sv on tests/cases/fma32_vectors.hex"
	@$(SIMULATE) -f tests/fma32.f --top fma32_tb > $(CI_LOGS)/fma32.log 2>&1; status=$$?; \
	  tail -4 $(CI_LOGS)/fma32.log; \
	  [ $$status -eq 0 ] && grep -qE '^[1-9][0-9]* passed, 0 failed$$' $(CI_LOGS)/fma32.log

# Sign-off runs side by side
# A verdict of PARTIAL or OPEN passes, and FAIL or ERROR fails.
# $(1) run name, $(2) configuration and options
signoff_start = signoff run $(2) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/$(1) > $(CI_LOGS)/$(1).log 2>&1 & runs="$$runs $$!:$(1)";

define signoff_judge
failed=0; \
for run in $$runs; do \
  status=0; wait $${run%%:*} || status=$$?; \
  name=$${run#*:}; \
  echo "---- $$name"; cat $(CI_LOGS)/$$name.log; \
  verdict=$$(tail -n 1 $(CI_LOGS)/$$name.log); \
  case "$$verdict" in "SIGNOFF PASS "*|"SIGNOFF OPEN "*|"SIGNOFF PARTIAL "*) ;; *) [ $$status -ne 0 ] || status=1 ;; esac; \
  echo "[signoff] $$name: $${verdict%%:*}, exit $$status"; \
  [ $$status -eq 0 ] || failed=1; \
done; \
exit $$failed
endef

# Release 1.0's top with release 1.0's bench, both levels of release 3.1 with release 1.1's sources, and release
# 3.2.1's top with its own patched sources
# Releases 1.1, 2.0 and 3.0 read the same RTL and bench as release 3.1 (build/westbury_1_1/src), and release
# 1.0's tile the same tile RTL as release 3.1's, so their source checks would only repeat these.
ci-signoff: rev-sources design-3.1 design-3.2
	@mkdir -p $(CI_LOGS)
	@runs=; \
	  $(call signoff_start,ci_top,signoff/westbury.toml --only $(CI_SIGNOFF_CHECKS)) \
	  $(call signoff_start,ci_tile_3_1,signoff/westbury_tile_3_1.toml --only $(CI_SIGNOFF_CHECKS)) \
	  $(call signoff_start,ci_westbury_3_1,signoff/westbury_3_1.toml --only $(CI_SIGNOFF_CHECKS)) \
	  $(call signoff_start,ci_westbury_3_2,signoff/westbury_3_2.toml --only $(CI_SIGNOFF_CHECKS)) \
	  $(signoff_judge)

ci-gate: flow-gate-tile check-flow-gate-bad

# Gate on the stitched tile of release 3.1
flow-gate-tile: $(BUILD)/westbury_tile_3_1/5_scan_stitch.odb
	@echo "[gate] $(BUILD)/westbury_tile_3_1/5_scan_stitch.odb"
	@$(westbury_tile_3_1_ENV) $(PNR) checks/flow_gate.tcl > $(BUILD)/westbury_tile_3_1/logs/flow_gate.log 2>&1; status=$$?; \
	  grep -E '^(ok|FAIL|flow gate|  )' $(BUILD)/westbury_tile_3_1/logs/flow_gate.log; exit $$status

# The gate must pass the good case and fail each bad one with the lines of its .expected file.
# A case takes good.def or good.sdc where it has no file of its own.
GATE_CASE_ENV = FLOW_LEVEL=westbury_tile FLOW_RESULTS=$(BUILD)/flow_gate FLOW_THREADS=$(THREADS) SIGNOFF_MODE=func \
	FLOW_MACRO_LEFS="$(word 1,$(SRAM_LEFS))" FLOW_MACRO_LIBS=

check-flow-gate-bad:
	@mkdir -p $(BUILD)/flow_gate
	@echo "[case] flow gate on $(GATE_CASES)/good.def"
	@$(GATE_CASE_ENV) GATE_DEF=$(GATE_CASES)/good.def FLOW_SDC=$(GATE_CASES)/good.sdc $(PNR) checks/flow_gate.tcl \
	  > $(BUILD)/flow_gate/good.log 2>&1 || { cat $(BUILD)/flow_gate/good.log; echo "[case] the gate failed the good case"; exit 1; }
	@failed=0; \
	for expected in $(GATE_CASES)/*.expected; do \
	  name=$$(basename $$expected .expected); \
	  def=$(GATE_CASES)/$$name.def; [ -f $$def ] || def=$(GATE_CASES)/good.def; \
	  sdc=$(GATE_CASES)/$$name.sdc; [ -f $$sdc ] || sdc=$(GATE_CASES)/good.sdc; \
	  log=$(BUILD)/flow_gate/$$name.log; \
	  echo "[case] $$name: $$def with $$sdc"; \
	  if $(GATE_CASE_ENV) GATE_DEF=$$def FLOW_SDC=$$sdc $(PNR) checks/flow_gate.tcl > $$log 2>&1; then \
	    echo "[case] $$name: the gate passed a bad case"; failed=1; continue; \
	  fi; \
	  while IFS= read -r line; do \
	    grep -qxF -- "$$line" $$log || { echo "[case] $$name: missing '$$line'"; failed=1; }; \
	  done < $$expected; \
	  grep -E '^(FAIL|  )' $$log | sed 's/^/    /'; \
	done; \
	[ $$failed -eq 0 ] && echo "[case] the gate failed every bad case as expected"

ci-equiv:
	$(MAKE) --no-print-directory equiv-tile EQUIV_TILE_LEVEL=westbury_tile_3_1

# Each top on its own placed layout, release 3.2.1's on release 3.1's routed tile
ci-early: design-3.1 place-tile-3.1 views-tile-3.1 place-3.1 design-3.2 place-3.2
	@mkdir -p $(CI_LOGS)
	@runs=; \
	  $(call signoff_start,ci_tile_3_1_early,signoff/westbury_tile_3_1.toml --early $(BUILD)/westbury_tile_3_1/6_place.def) \
	  $(call signoff_start,ci_westbury_3_1_early,signoff/westbury_3_1.toml --early $(BUILD)/westbury_3_1/6_place.def) \
	  $(call signoff_start,ci_westbury_3_2_early,signoff/westbury_3_2.toml --early $(BUILD)/westbury_3_2/6_place.def) \
	  $(signoff_judge)

# The floorplan checks, and the spares of the placed layouts against their insertion lists, each with bad copies
ci-floorplan: check-floorplan-tile-3.1 check-floorplan-bad check-floorplan-3.1 check-spares-placed-3.1 \
	check-floorplan-3.2 check-spares-placed-3.2

# The two-pipeline netlist with and without the one-pipeline change, and the bench in both configurations
ci-pipes: check-feeder-3.2 test-pipes-3.2

# Bench built with one attribute pipeline
ONE_PIPE_RUNS := workload mixed sizes minimum

.PHONY: test-one-pipe
test-one-pipe:
	@mkdir -p $(BUILD)/one_pipe
	@printf '%s\n' +define+WESTBURY_ATTR_PIPES=1 +incdir+rtl tb/cells/ICGx2_ASAP7_75t_R.v tb/sram/fakeram7_256x32.v tb/sram/fakeram7_64x256.v \
	    $$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') tb/westbury_tb.sv > $(BUILD)/one_pipe/files.f
	@failed=0; for run in $(ONE_PIPE_RUNS); do \
	    echo "[one pipeline] +test=$$run"; \
	    if $(SIMULATE) -f $(BUILD)/one_pipe/files.f --top westbury_tb +test=$$run +period_ns=0.888 > $(BUILD)/one_pipe/$$run.log 2>&1 \
	        && tail -n 1 $(BUILD)/one_pipe/$$run.log | grep -qx 'BENCH PASS'; then \
	      grep -h 'FIGURE' $(BUILD)/one_pipe/$$run.log || true; echo "[one pipeline] $$run: BENCH PASS"; \
	    else echo "[one pipeline] $$run: FAIL, see $(BUILD)/one_pipe/$$run.log"; failed=1; fi; \
	  done; exit $$failed

.PHONY: test-fma
test-fma: ci-fma32
