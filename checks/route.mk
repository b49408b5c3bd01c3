# Routing demand of the top

ROUTE_LEVEL ?= westbury
ROUTE_STAGE ?= 9_global_route
ROUTE_MODE ?= $(if $(filter 8_hold,$(ROUTE_STAGE)),route,$(if $(filter 9_global_route,$(ROUTE_STAGE)),global,routed))
ROUTE_CUTS ?=
ROUTE_DIR = $(BUILD)/reports/route_$(ROUTE_LEVEL)_$(notdir $(ROUTE_STAGE))
ROUTE_BAD_DIR = $(BUILD)/reports/route_bad
route_env = $(if $(filter $(REV),$(1)),$(REV_ENV),$($(1)_ENV))

.PHONY: report-route report-route-bad

report-route:
	$(call need,PNR)
	$(if $(strip $(call route_env,$(ROUTE_LEVEL))),,$(error no settings for level $(ROUTE_LEVEL)))
	@mkdir -p $(ROUTE_DIR)
	set -o pipefail; $(call route_env,$(ROUTE_LEVEL)) REPORT_DIR=$(ROUTE_DIR) REPORT_STAGE=$(ROUTE_STAGE) \
	    REPORT_MODE=$(ROUTE_MODE) REPORT_CUTS="$(ROUTE_CUTS)" $(PNR) checks/route_demand.tcl 2>&1 | tee $(ROUTE_DIR)/route_demand.log
	python3 checks/route_map.py --gcells $(ROUTE_DIR)/route_gcells.csv.gz --outlines $(ROUTE_DIR)/route_outlines.csv \
	    --title "$(ROUTE_LEVEL) $(ROUTE_STAGE), $(ROUTE_MODE)" --out $(ROUTE_DIR)/route_map.png

# Each case passes only when the report fails with the expected message
# $(1) case, $(2) stage, $(3) mode, $(4) message
define route_bad_case
	@echo "[case] $(1): $(2) in mode $(3)"
	@if $(westbury_ENV) REPORT_DIR=$(ROUTE_BAD_DIR)/$(1) REPORT_STAGE=$(2) REPORT_MODE=$(3) \
	    $(PNR) checks/route_demand.tcl > $(ROUTE_BAD_DIR)/$(1).log 2>&1; then \
	  tail -5 $(ROUTE_BAD_DIR)/$(1).log; echo "[case] $(1): the report passed"; exit 1; fi
	@grep -m1 '$(4)' $(ROUTE_BAD_DIR)/$(1).log || \
	  { tail -5 $(ROUTE_BAD_DIR)/$(1).log; echo "[case] $(1): the report failed for another reason"; exit 1; }
endef

report-route-bad:
	$(call need,PNR)
	@mkdir -p $(ROUTE_BAD_DIR)
	$(call route_bad_case,no_guides,8_hold,global,holds no global route)
	$(call route_bad_case,no_wires,9_global_route,routed,holds no routed wires)
