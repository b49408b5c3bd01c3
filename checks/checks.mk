# Checks beyond sign-off

-include tools/tools.mk

CHECK_TOP ?= build/signoff/westbury
CHECK_TILE ?= build/signoff/westbury_tile
TOP_DEF ?= build/westbury/final/final.def
TILE_DEF ?= build/westbury_tile/final/final.def
TILE_LEF ?= build/westbury_tile/views/westbury_tile.lef
RTL_FILES ?= $(wildcard rtl/*.v rtl/*.sv)
SRAM_MODELS ?= tb/sram/fakeram7_256x32.v tb/sram/fakeram7_64x256.v
CELL_MODELS ?= $(wildcard tb/cells/*.v)
FLAT_STA ?= $(PNR)
CHECK_BUILD ?= build/checks
CASES := tests/cases/checks

need = $(if $(strip $($(1))),,$(error $(1) is not set, see tools/tools.mk))

.PHONY: checks check-flat check-flat-ss check-flat-ff check-mix check-array check-xprop check-scan
.PHONY: checks-bad check-flat-bad check-mix-bad check-array-bad check-xprop-bad check-scan-bad

checks: check-flat check-mix check-array check-xprop check-scan

check-flat: check-flat-ss check-flat-ff

check-flat-ss check-flat-ff: check-flat-%:
	$(call need,FLAT_STA)
	FLAT_TOP=$(CHECK_TOP) FLAT_TILE=$(CHECK_TILE) FLAT_CORNER=$(shell echo $* | tr a-z A-Z) $(FLAT_STA) checks/flat_timing.tcl

check-mix:
	python3 checks/cell_mix.py --tile $(TILE_DEF) --top $(TOP_DEF) --lef $(TILE_LEF)

check-array:
	python3 checks/tile_array.py $(TOP_DEF) $(TILE_LEF)

check-xprop:
	$(call need,SIM_RUN)
	test -n "$(RTL_FILES)"
	mkdir -p $(CHECK_BUILD)
	printf '%s\n' +incdir+rtl $(RTL_FILES) $(SRAM_MODELS) $(CELL_MODELS) checks/xprop_tb.sv > $(CHECK_BUILD)/xprop.f
	$(call SIM_RUN,$(CHECK_BUILD)/xprop.f,xprop_tb)

check-scan:
	$(call need,SIM_GATES_RUN)
	python3 checks/scan_shift.py $(CHECK_TILE)/layout/final.v --sim '$(call SIM_GATES_RUN,{files},{top})'
	python3 checks/scan_shift.py $(CHECK_TOP)/layout/final.v $(CHECK_TILE)/layout/final.v \
	    $(addprefix --model ,$(SRAM_MODELS)) --sim '$(call SIM_GATES_RUN,{files},{top})'

# Each of these passes only when its check fails on the bad input.
checks-bad: check-flat-bad check-mix-bad check-array-bad check-xprop-bad check-scan-bad

check-flat-bad:
	$(call need,FLAT_STA)
	! FLAT_TOP=$(CASES)/flat_timing/westbury FLAT_TILE=$(CASES)/flat_timing/westbury_tile \
	    FLAT_SDC=$(CASES)/flat_timing/func.sdc FLAT_CORNER=FF $(FLAT_STA) checks/flat_timing.tcl

check-mix-bad:
	! python3 checks/cell_mix.py --tile $(CASES)/cell_mix/tile.def

check-array-bad:
	! python3 checks/tile_array.py $(CASES)/tile_array/westbury.def $(CASES)/tile_array/westbury_tile.lef

check-xprop-bad:
	$(call need,SIM_RUN)
	mkdir -p $(CHECK_BUILD)
	printf '%s\n' $(CASES)/xprop/westbury.sv checks/xprop_tb.sv > $(CHECK_BUILD)/xprop_bad.f
	! $(call SIM_RUN,$(CHECK_BUILD)/xprop_bad.f,xprop_tb)

check-scan-bad:
	$(call need,SIM_GATES_RUN)
	! python3 checks/scan_shift.py $(CASES)/scan_shift/westbury_tile.v --sim '$(call SIM_GATES_RUN,{files},{top})'

# Layout reports, read from a stage that is already built
REPORT_STAGE ?= final/final
REPORT_CORNER ?= FF
REPORT_DIR ?= $(BUILD)/reports
REPORT_CONSTRAINTS ?= constraints
report_level = $(if $(filter tile,$(1)),westbury_tile,$(if $(filter 2.0,$(1)),westbury_2_0,westbury))

.PHONY: report-ports report-ports-tile report-ports-top report-ports-2.0 report-hold report-hold-tile report-hold-top report-hold-2.0

report-ports: report-ports-tile report-ports-top

report-hold: report-hold-tile report-hold-top

report-ports-tile report-ports-top report-ports-2.0: report-ports-%:
	$(call need,PNR)
	@mkdir -p $(REPORT_DIR)
	$($(call report_level,$*)_ENV) FLOW_SDC=$(REPORT_CONSTRAINTS)/$($(call report_level,$*)_MODULE).sdc \
	    REPORT_DIR=$(REPORT_DIR) REPORT_STAGE=$(REPORT_STAGE) $(PNR) checks/port_reach.tcl

report-hold-tile report-hold-top report-hold-2.0: report-hold-%:
	$(call need,PNR)
	@mkdir -p $(REPORT_DIR)
	$($(call report_level,$*)_ENV) FLOW_SDC=$(REPORT_CONSTRAINTS)/$($(call report_level,$*)_MODULE).sdc \
	    REPORT_DIR=$(REPORT_DIR) REPORT_STAGE=$(REPORT_STAGE) REPORT_CORNER=$(REPORT_CORNER) \
	    REPORT_SPEF=$(BUILD)/signoff/$(call report_level,$*)/parasitics/$(REPORT_CORNER).spef $(PNR) checks/hold_buffers.tcl
