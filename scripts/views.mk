# hand-off views of the finished layout, and their check
.PHONY: views views-update views-check views-check-bad

VIEWS = $(BUILD)/views
VIEWS_DIR = views
VIEWS_WORK = $(VIEWS)/work
VIEWS_STAGE = $(VIEWS)/stage
VIEW_CORNERS = SS FF
VIEW_MODES = func shift
TECH_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
BUILT_VIEWS = $(VIEWS)/cfr.lef $(VIEWS)/cfr.v \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/cfr_$(corner)_nldm.lib $(VIEWS)/cfr_$(corner).spef) \
	$(foreach mode,$(VIEW_MODES),$(VIEWS)/cfr_$(mode).sdc)

# make views builds into the build folder only and never touches views/, so that sign-off's rebuilt
# check compares the committed copies with views that were built apart from them
views: $(BUILT_VIEWS)
	@echo "views of $(BUILD)/13_finish.odb in $(VIEWS)"

# the views read a copy of the finished layout, taken when its content changes, so that a flow run in
# the meantime cannot mix two layouts into one set of views; the flow's own targets are left out of
# the prerequisites, so that make views never starts a layout stage
$(VIEWS_STAGE)/copied: FORCE
	@test -e $(BUILD)/13_finish.odb || { echo "no $(BUILD)/13_finish.odb: finish the layout first"; exit 1; }
	@mkdir -p $(VIEWS_STAGE) $(VIEWS_WORK)
	@if [ ! -e $@ ] || ! cmp -s $(BUILD)/13_finish.odb $(VIEWS_STAGE)/13_finish.odb || ! cmp -s $(BUILD)/13_finish.v $(VIEWS_STAGE)/13_finish.v; then \
	  echo "copy of 13_finish"; \
	  cp $(BUILD)/13_finish.odb $(BUILD)/13_finish.v $(BUILD)/13_finish.sha $(VIEWS_STAGE)/ && touch $@; fi

# the timing model counts the driving cell into every arc, so the views are written without it
$(VIEWS_WORK)/cfr_func_undriven.sdc: constraints/cfr_func.sdc
	@mkdir -p $(@D)
	sed '/^set_driving_cell /d' $< > $@
	! grep -q set_driving_cell $@

# abstract
$(VIEWS)/cfr.lef: $(VIEWS_STAGE)/copied scripts/views_abstract.tcl scripts/views.py
	CFR_BUILD=$(VIEWS_STAGE) CFR_LEF_OUT=$(VIEWS_WORK)/cfr_abstract.lef $(LAYOUT) scripts/views_abstract.tcl > $(VIEWS_WORK)/abstract.log 2>&1 || { tail -20 $(VIEWS_WORK)/abstract.log; exit 1; }
	python3 scripts/views.py lef $(VIEWS_WORK)/cfr_abstract.lef $(TECH_LEF) $@

# timing model and parasitics, one session a corner, since a session with both corners loaded gives the
# fast view the slow corner's figures; the kit has one set of extraction rules, so the slow and the fast
# SPEF both come from it
$(VIEWS)/cfr_%_nldm.lib $(VIEWS)/cfr_%.spef: $(VIEWS_STAGE)/copied $(VIEWS_WORK)/cfr_func_undriven.sdc scripts/views_timing.tcl scripts/views.py
	CFR_BUILD=$(VIEWS_STAGE) CFR_CORNERS=$* CFR_CORNER=$* CFR_SDC=$(VIEWS_WORK)/cfr_func_undriven.sdc \
	  CFR_LIB_OUT=$(VIEWS_WORK)/cfr_$*_model.lib CFR_SPEF_OUT=$(VIEWS)/cfr_$*.spef CFR_FIGURES_OUT=$(VIEWS_WORK)/cfr_$*_figures.txt \
	  $(LAYOUT) scripts/views_timing.tcl > $(VIEWS_WORK)/timing_$*.log 2>&1 || { tail -20 $(VIEWS_WORK)/timing_$*.log; exit 1; }
	python3 scripts/views.py liberty $(VIEWS_WORK)/cfr_$*_model.lib $(VIEWS_WORK)/cfr_$*_figures.txt $(VIEWS)/cfr_$*_nldm.lib

# netlist
$(VIEWS)/cfr.v: $(VIEWS_STAGE)/copied
	cp $(VIEWS_STAGE)/13_finish.v $@

# constraints of each mode as signed off, written out on the finished layout so that they stand alone
$(VIEWS)/cfr_%.sdc: $(VIEWS_STAGE)/copied constraints/cfr_%.sdc scripts/views_sdc.tcl scripts/views.py
	CFR_BUILD=$(VIEWS_STAGE) CFR_SDC=constraints/cfr_$*.sdc CFR_SDC_OUT=$(VIEWS_WORK)/cfr_$*_written.sdc $(LAYOUT) scripts/views_sdc.tcl > $(VIEWS_WORK)/sdc_$*.log 2>&1 || { tail -20 $(VIEWS_WORK)/sdc_$*.log; exit 1; }
	python3 scripts/views.py sdc $(VIEWS_WORK)/cfr_$*_written.sdc constraints/cfr_$*.sdc $@

# copies for the repository, taken only when asked, after a layout change, and committed with it
views-update: $(BUILT_VIEWS)
	@mkdir -p $(VIEWS_DIR)
	cp $(VIEWS)/cfr.lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/cfr_$(corner)_nldm.lib) $(VIEWS_DIR)/

# the views against the database, the RTL and the block's own timing at each corner
VIEWS_CHECK = $(VIEWS)/check
CHECK_TABLES = $(VIEWS_CHECK)/pins.txt $(foreach corner,$(VIEW_CORNERS),$(VIEWS_CHECK)/timing_$(corner).txt) \
	$(foreach mode,$(VIEW_MODES),$(VIEWS_CHECK)/slack_$(mode)_signed.txt $(VIEWS_CHECK)/slack_$(mode)_written.txt)
views-check: views $(CHECK_TABLES)
	python3 scripts/views_check.py --views $(VIEWS) --check $(VIEWS_CHECK)
	$(MAKE) --no-print-directory views-check-bad

$(VIEWS_CHECK)/pins.txt: $(VIEWS_STAGE)/copied scripts/layout_pins.tcl
	@mkdir -p $(@D)
	CFR_BUILD=$(VIEWS_STAGE) CFR_PINS_OUT=$@ $(LAYOUT) scripts/layout_pins.tcl > $(VIEWS_CHECK)/pins.log 2>&1 || { tail -20 $(VIEWS_CHECK)/pins.log; exit 1; }

$(VIEWS_CHECK)/timing_%.txt: $(VIEWS_STAGE)/copied $(VIEWS_WORK)/cfr_func_undriven.sdc scripts/port_timing.tcl
	@mkdir -p $(@D)
	CFR_BUILD=$(VIEWS_STAGE) CFR_CORNER=$* CFR_SDC=$(VIEWS_WORK)/cfr_func_undriven.sdc CFR_TABLE_OUT=$@ $(LAYOUT) scripts/port_timing.tcl > $(VIEWS_CHECK)/timing_$*.log 2>&1 || { tail -20 $(VIEWS_CHECK)/timing_$*.log; exit 1; }

# slack of each mode under the signed-off constraints and under the written ones
$(VIEWS_CHECK)/slack_%_signed.txt: $(VIEWS_STAGE)/copied constraints/cfr_%.sdc scripts/sdc_slack.tcl
	@mkdir -p $(@D)
	CFR_BUILD=$(VIEWS_STAGE) CFR_SDC=constraints/cfr_$*.sdc CFR_TABLE_OUT=$@ $(LAYOUT) scripts/sdc_slack.tcl > $(VIEWS_CHECK)/slack_$*_signed.log 2>&1 || { tail -20 $(VIEWS_CHECK)/slack_$*_signed.log; exit 1; }
$(VIEWS_CHECK)/slack_%_written.txt: $(VIEWS_STAGE)/copied $(VIEWS)/cfr_%.sdc scripts/sdc_slack.tcl
	@mkdir -p $(@D)
	CFR_BUILD=$(VIEWS_STAGE) CFR_SDC=$(VIEWS)/cfr_$*.sdc CFR_TABLE_OUT=$@ $(LAYOUT) scripts/sdc_slack.tcl > $(VIEWS_CHECK)/slack_$*_written.log 2>&1 || { tail -20 $(VIEWS_CHECK)/slack_$*_written.log; exit 1; }

# the same check on broken copies, each of which must fail: one pin moved to the far edge in the LEF,
# the fast Liberty written in one session with both corners loaded, and the written functional
# constraints without the uncertainty between the two clocks
VIEWS_BAD = $(VIEWS_CHECK)/bad
views-check-bad: views $(CHECK_TABLES)
	@rm -rf $(VIEWS_BAD)
	@mkdir -p $(VIEWS_BAD)/pin_edge $(VIEWS_BAD)/both_corners $(VIEWS_BAD)/uncertainty
	cp $(VIEWS)/*.lef $(VIEWS)/*.lib $(VIEWS)/*.sdc $(VIEWS_BAD)/pin_edge/
	awk '/^  SIZE/ { width = $$2 } /^  PIN grid_tvalid$$/ { moving = 1 } moving && $$1 == "RECT" { $$2 = width - 0.084; $$4 = width; moving = 0; $$0 = "        " $$0 } { print }' \
	  $(VIEWS)/cfr.lef > $(VIEWS_BAD)/pin_edge/cfr.lef
	! python3 scripts/views_check.py --views $(VIEWS_BAD)/pin_edge --check $(VIEWS_CHECK) > $(VIEWS_BAD)/pin_edge.txt 2>&1
	grep "^MISS lef pin grid_tvalid: .* east edge" $(VIEWS_BAD)/pin_edge.txt
	cp $(VIEWS)/*.lef $(VIEWS)/*.lib $(VIEWS)/*.sdc $(VIEWS_BAD)/both_corners/
	CFR_BUILD=$(VIEWS_STAGE) CFR_CORNERS="SS FF" CFR_CORNER=FF CFR_SDC=$(VIEWS_WORK)/cfr_func_undriven.sdc \
	  CFR_LIB_OUT=$(VIEWS_BAD)/cfr_FF_model.lib CFR_FIGURES_OUT=$(VIEWS_BAD)/cfr_FF_figures.txt \
	  $(LAYOUT) scripts/views_timing.tcl > $(VIEWS_BAD)/both_corners.log 2>&1 || { tail -20 $(VIEWS_BAD)/both_corners.log; exit 1; }
	python3 scripts/views.py liberty $(VIEWS_BAD)/cfr_FF_model.lib $(VIEWS_BAD)/cfr_FF_figures.txt $(VIEWS_BAD)/both_corners/cfr_FF_nldm.lib
	! python3 scripts/views_check.py --views $(VIEWS_BAD)/both_corners --check $(VIEWS_CHECK) > $(VIEWS_BAD)/both_corners.txt 2>&1
	grep "^MISS liberty FF minimum_period clk" $(VIEWS_BAD)/both_corners.txt
	cp $(VIEWS)/*.lef $(VIEWS)/*.lib $(VIEWS)/*.sdc $(VIEWS_BAD)/uncertainty/
	grep -v "^set_clock_uncertainty -\w*_from" $(VIEWS)/cfr_func.sdc > $(VIEWS_BAD)/uncertainty/cfr_func.sdc
	CFR_BUILD=$(VIEWS_STAGE) CFR_SDC=$(VIEWS_BAD)/uncertainty/cfr_func.sdc CFR_TABLE_OUT=$(VIEWS_BAD)/slack_func_written.txt $(LAYOUT) scripts/sdc_slack.tcl > $(VIEWS_BAD)/uncertainty.log 2>&1 || { tail -20 $(VIEWS_BAD)/uncertainty.log; exit 1; }
	! python3 scripts/views_check.py --views $(VIEWS_BAD)/uncertainty --check $(VIEWS_CHECK) --written-slack func=$(VIEWS_BAD)/slack_func_written.txt > $(VIEWS_BAD)/uncertainty.txt 2>&1
	grep "^MISS sdc func " $(VIEWS_BAD)/uncertainty.txt
