# Timing by path class


CLASS_STA ?= $(PNR)
CLASS_BUILD ?= build/path_classes
CLASS_TILE_VIEWS ?= build/westbury_tile/views
CLASS_TILE_2_0 ?= build/signoff/westbury_tile
CLASS_TOP_2_0 ?= build/signoff/westbury_2_0
CLASS_GAP := $(CLASS_BUILD)/gap

# Run both corners of one level: level, sign-off output, SDC, tile views, run name
define class_run
	@test -n "$(CLASS_STA)" || { echo "FAIL path classes: PNR is not set, see tools/tools.mk"; exit 1; }
	@mkdir -p $(CLASS_BUILD)/$(5)
	@for corner in SS FF; do \
	  log=$(CLASS_BUILD)/$(5)/$$corner.log; \
	  CLASS_LEVEL=$(1) CLASS_OUT=$(2) CLASS_SDC=$(3) CLASS_TILE_LIB_DIR=$(4) CLASS_CORNER=$$corner \
	    CLASS_REPORT=$(CLASS_BUILD)/$(5)/$$corner.tsv $(CLASS_STA) checks/path_classes.tcl 2>&1 | tee $$log \
	    | sed -n '/^class /,$$p; /^FAIL /p'; \
	  grep -q '^PASS path classes' $$log || { echo "[$(5)] $$corner failed, see $$log"; exit 1; }; \
	done
	@python3 checks/path_classes.py $(CLASS_BUILD)/$(5)
endef

.PHONY: report-classes report-classes-888 report-classes-gap report-classes-compare

# Any level and layout, for example the 3.0 grade
report-classes:
	@test -n "$(LEVEL)" -a -n "$(OUT)" -a -n "$(SDC)" -a -n "$(NAME)" || { echo "FAIL path classes: set LEVEL, OUT, SDC and NAME"; exit 1; }
	@test "$(LEVEL)" = tile -o -n "$(TILE_LIBS)" || { echo "FAIL path classes: the top needs TILE_LIBS"; exit 1; }
	$(call class_run,$(LEVEL),$(OUT),$(SDC),$(TILE_LIBS),$(NAME))

# Release 2.0's layouts at its own 888 ps
report-classes-888:
	$(call class_run,tile,$(CLASS_TILE_2_0),constraints/westbury_tile.sdc,,888/westbury_tile)
	$(call class_run,top,$(CLASS_TOP_2_0),constraints/westbury.sdc,$(CLASS_TILE_VIEWS),888/westbury)

# Release 2.0's layouts at 800 ps, with its chain input budget of 532.8 ps
report-classes-gap: $(CLASS_GAP)/westbury_tile.sdc $(CLASS_GAP)/westbury.sdc
	$(call class_run,tile,$(CLASS_TILE_2_0),$(CLASS_GAP)/westbury_tile.sdc,,gap/westbury_tile)
	$(call class_run,top,$(CLASS_TOP_2_0),$(CLASS_GAP)/westbury.sdc,$(CLASS_TILE_VIEWS),gap/westbury)

report-classes-compare:
	python3 checks/path_classes.py $(CLASS_BUILD)/888/westbury_tile $(CLASS_BUILD)/gap/westbury_tile
	python3 checks/path_classes.py $(CLASS_BUILD)/888/westbury $(CLASS_BUILD)/gap/westbury

# Derive the 800 ps constraints, and fail if a pattern no longer matches
$(CLASS_GAP)/westbury_tile.sdc: constraints/westbury_tile.sdc
	@mkdir -p $(@D)
	sed -e 's/888\.0/800.0/' -e 's/\[expr {0\.60 \* \$$clk_period}\]/532.8/' $< > $@.new
	test $$(grep -c '800\.0' $@.new) -eq 1 -a $$(grep -c '532\.8' $@.new) -eq 1
	! grep -q '888\.0' $@.new
	mv $@.new $@

$(CLASS_GAP)/westbury.sdc: constraints/westbury.sdc
	@mkdir -p $(@D)
	sed -e 's/888\.0/800.0/' $< > $@.new
	test $$(grep -c '800\.0' $@.new) -eq 1
	! grep -q '888\.0' $@.new
	mv $@.new $@
