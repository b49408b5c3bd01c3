# Timing reports of a release's sign-off results

# Results of one release, by default at the paths that its level names give
REPORTS_RELEASE ?= 3_0
REPORTS_DIR ?= build/reports_3_1/$(REPORTS_RELEASE)
REPORTS_TOP ?= build/signoff/westbury_$(REPORTS_RELEASE)
REPORTS_TILE ?= build/signoff/westbury_tile_$(REPORTS_RELEASE)
REPORTS_TOP_LAYOUT ?= build/westbury_$(REPORTS_RELEASE)
REPORTS_TILE_LAYOUT ?= build/westbury_tile_$(REPORTS_RELEASE)
REPORTS_TILE_VIEWS ?= $(REPORTS_TILE_LAYOUT)/views
REPORTS_FLAT_SDC ?= $(or $(westbury_$(REPORTS_RELEASE)_SDC),constraints/westbury_3_0.sdc)
REPORTS_STA ?= $(PNR)

# Run one timing session with its log, and fail unless it ends in PASS: settings, script, log name
define reports_session
	@test -n "$(REPORTS_STA)" || { echo "FAIL reports: PNR is not set, see tools/tools.mk"; exit 1; }
	@mkdir -p $(dir $(REPORTS_DIR)/$(3))
	@echo "[reports] $(3)"
	@if ! $(1) $(REPORTS_STA) $(2) > $(REPORTS_DIR)/$(3).log 2>&1 || ! grep -q '^PASS' $(REPORTS_DIR)/$(3).log; then \
	  grep '^FAIL' $(REPORTS_DIR)/$(3).log || tail -5 $(REPORTS_DIR)/$(3).log; \
	  echo "[reports] $(3) failed, see $(REPORTS_DIR)/$(3).log"; exit 1; \
	fi
	@grep -E '^(note|PASS)' $(REPORTS_DIR)/$(3).log
endef

# Print a report's table and keep it beside the TSV files: arguments of report_tables.py, table file
define reports_table
	@python3 checks/report_tables.py $(1) > $(2); status=$$?; cat $(2); exit $$status
endef

# Settings of a class set of path_classes.tcl at SS with sign-off's effective SDC: set, level, sign-off output
class_settings = CLASS_SET=$(1) CLASS_LEVEL=$(2) CLASS_OUT=$(3) CLASS_SDC=$(3)/timing/func/SS/effective.sdc \
	CLASS_TILE_LIB_DIR=$(REPORTS_TILE_VIEWS) CLASS_CORNER=SS

.PHONY: report-settling report-flat-classes report-references report-control reports-bad

# Synchronizer settling time at SS
report-settling:
	$(call reports_session,$(call class_settings,settling,top,$(REPORTS_TOP)) \
	  CLASS_REPORT=$(REPORTS_DIR)/settling.tsv,checks/path_classes.tcl,settling)
	$(call reports_table,settling $(REPORTS_DIR)/settling.tsv,$(REPORTS_DIR)/settling.txt)

# Flat timing with all eight tiles by path class, at SS and FF
flat_settings = FLAT_TOP=$(REPORTS_TOP) FLAT_TILE=$(REPORTS_TILE) FLAT_SDC=$(REPORTS_FLAT_SDC) FLAT_CORNER=$(1) \
	FLAT_CLASSES_REPORT=$(REPORTS_DIR)/flat_classes/$(1).tsv

report-flat-classes:
	$(call reports_session,$(call flat_settings,SS),checks/flat_classes.tcl,flat_classes/SS)
	$(call reports_session,$(call flat_settings,FF),checks/flat_classes.tcl,flat_classes/FF)
	$(call reports_table,flat $(REPORTS_DIR)/flat_classes/SS.tsv $(REPORTS_DIR)/flat_classes/FF.tsv, \
	  $(REPORTS_DIR)/flat_classes/classes.txt)

# Port budget references of the layout ECO against sign-off's, both levels at SS and FF
reference_settings = REFERENCE_LEVEL=$(1) REFERENCE_OUT=$(2) REFERENCE_LAYOUT=$(3) REFERENCE_CORNER=$(4) \
	REFERENCE_TILE_LIB_DIR=$(REPORTS_TILE_VIEWS) REFERENCE_REPORT=$(REPORTS_DIR)/references/$(1).$(4).tsv

report-references:
	$(call reports_session,$(call reference_settings,tile,$(REPORTS_TILE),$(REPORTS_TILE_LAYOUT),SS), \
	  checks/budget_references.tcl,references/tile.SS)
	$(call reports_session,$(call reference_settings,tile,$(REPORTS_TILE),$(REPORTS_TILE_LAYOUT),FF), \
	  checks/budget_references.tcl,references/tile.FF)
	$(call reports_session,$(call reference_settings,top,$(REPORTS_TOP),$(REPORTS_TOP_LAYOUT),SS), \
	  checks/budget_references.tcl,references/top.SS)
	$(call reports_session,$(call reference_settings,top,$(REPORTS_TOP),$(REPORTS_TOP_LAYOUT),FF), \
	  checks/budget_references.tcl,references/top.FF)
	$(call reports_table,references $(addprefix $(REPORTS_DIR)/references/,tile.SS.tsv tile.FF.tsv top.SS.tsv top.FF.tsv) \
	  --out $(REPORTS_DIR)/references.tsv,$(REPORTS_DIR)/references.txt)

# Setup reserve of the control path classes at SS
report-control:
	$(call reports_session,$(call class_settings,control,tile,$(REPORTS_TILE)) \
	  CLASS_REPORT=$(REPORTS_DIR)/control/tile.tsv,checks/path_classes.tcl,control/tile)
	$(call reports_session,$(call class_settings,control,top,$(REPORTS_TOP)) \
	  CLASS_REPORT=$(REPORTS_DIR)/control/top.tsv,checks/path_classes.tcl,control/top)
	$(call reports_table,control $(REPORTS_DIR)/control/tile.tsv $(REPORTS_DIR)/control/top.tsv \
	  --out $(REPORTS_DIR)/control.tsv,$(REPORTS_DIR)/control.txt)

# Each case passes only when its report fails with the expected line
REPORTS_BAD := $(REPORTS_DIR)/bad
FLAT_CASE := tests/cases/checks/flat_timing
settling_tile_line := FAIL path classes: no cells *sync*meta* found, the netlist's names have changed
control_pattern_line := FAIL path classes: control class pattern u_divide.kill_flag* matches no cell
flat_timing_line := FAIL flat classes: flat timing failed
flat_no_path_line := FAIL flat classes: FF: no path in tile result to deskew (no pins u_tile*/result_*), strip internal, \
	to SRAM (no fakeram7_* SRAMs), from SRAM (no fakeram7_* SRAMs)
references_line := FAIL budget references: $(REPORTS_BAD)/10_route.references.tcl is missing

# Run one bad case: name, settings, script, expected line
define reports_bad_case
	@mkdir -p $(REPORTS_BAD)
	@echo "[case] $(1)"
	@if $(2) $(REPORTS_STA) $(3) > $(REPORTS_BAD)/$(1).log 2>&1; then echo "[case] $(1) passed a bad input"; exit 1; fi
	@grep -qxF -- "$(4)" $(REPORTS_BAD)/$(1).log || { tail -3 $(REPORTS_BAD)/$(1).log; echo "[case] $(1) lacks: $(4)"; exit 1; }
	@echo "[case] $(1) failed as expected: $(4)"
endef

reports-bad:
	@test -n "$(REPORTS_STA)" || { echo "FAIL reports: PNR is not set, see tools/tools.mk"; exit 1; }
	$(call reports_bad_case,settling_tile,$(call class_settings,settling,tile,$(REPORTS_TILE)) \
	  CLASS_REPORT=$(REPORTS_BAD)/settling_tile.tsv,checks/path_classes.tcl,$(settling_tile_line))
	@mkdir -p $(REPORTS_BAD)
	sed 's/u_divide\.kill_value\*/u_divide.kill_flag*/' checks/control_classes.tcl > $(REPORTS_BAD)/control_classes.tcl
	$(call reports_bad_case,control_pattern,$(call class_settings,control,tile,$(REPORTS_TILE)) \
	  CLASS_CONTROL=$(REPORTS_BAD)/control_classes.tcl CLASS_REPORT=$(REPORTS_BAD)/control_pattern.tsv, \
	  checks/path_classes.tcl,$(control_pattern_line))
	$(call reports_bad_case,flat_timing_failed,FLAT_TOP=$(FLAT_CASE)/westbury FLAT_TILE=$(FLAT_CASE)/westbury_tile \
	  FLAT_SDC=$(FLAT_CASE)/func.sdc FLAT_CORNER=FF FLAT_CLASSES_REPORT=$(REPORTS_BAD)/flat_timing_failed.tsv, \
	  checks/flat_classes.tcl,$(flat_timing_line))
	{ cat $(FLAT_CASE)/func.sdc; echo 'set_multicycle_path -hold 1 -from [get_clocks clk] -to [get_clocks clk]'; } \
	  > $(REPORTS_BAD)/flat_case.sdc
	$(call reports_bad_case,flat_no_path,FLAT_TOP=$(FLAT_CASE)/westbury FLAT_TILE=$(FLAT_CASE)/westbury_tile \
	  FLAT_SDC=$(REPORTS_BAD)/flat_case.sdc FLAT_CORNER=FF FLAT_CLASSES_REPORT=$(REPORTS_BAD)/flat_no_path.tsv, \
	  checks/flat_classes.tcl,$(flat_no_path_line))
	$(call reports_bad_case,references_missing,REFERENCE_LEVEL=tile REFERENCE_OUT=$(REPORTS_TILE) \
	  REFERENCE_LAYOUT=$(REPORTS_BAD) REFERENCE_CORNER=SS REFERENCE_REPORT=$(REPORTS_BAD)/references_missing.tsv, \
	  checks/budget_references.tcl,$(references_line))

# Cost of a one-gate fix from the nearest spare group at each control class's worst end, at SS
# The bad case times release 3.0's tile, which has no spare groups and so no insertion list.
SPARE_FIX_DIR := $(REPORTS_DIR)/spare_fix
spare_fix_line := FAIL spare fix: $(westbury_tile_3_0_DIR)/spares.tsv is missing

.PHONY: report-spare-fix report-spare-fix-bad

report-spare-fix:
	$(call reports_session,$(westbury_tile_$(REPORTS_RELEASE)_ENV) SPARE_FIX_OUT=$(SPARE_FIX_DIR), \
	  checks/spare_fix.tcl,spare_fix/tile)
	$(call reports_session,$(westbury_$(REPORTS_RELEASE)_ENV) SPARE_FIX_OUT=$(SPARE_FIX_DIR), \
	  checks/spare_fix.tcl,spare_fix/top)
	@cat $(SPARE_FIX_DIR)/tile.txt $(SPARE_FIX_DIR)/top.txt

report-spare-fix-bad:
	@mkdir -p $(SPARE_FIX_DIR)/bad
	@echo "[case] no_list"
	@if $(westbury_tile_3_0_ENV) SPARE_FIX_OUT=$(SPARE_FIX_DIR)/bad $(REPORTS_STA) checks/spare_fix.tcl \
	    > $(SPARE_FIX_DIR)/bad/no_list.log 2>&1; then echo "[case] no_list passed a level without spares"; exit 1; fi
	@grep -qxF -- "$(spare_fix_line)" $(SPARE_FIX_DIR)/bad/no_list.log || \
	  { tail -3 $(SPARE_FIX_DIR)/bad/no_list.log; echo "[case] no_list lacks: $(spare_fix_line)"; exit 1; }
	@echo "[case] no_list failed as expected: $(spare_fix_line)"
