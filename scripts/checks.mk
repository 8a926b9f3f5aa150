# the project's own checks of what sign-off does not measure
.PHONY: checks scan-shift vt-mix utilization coef-rf clock-gating idle-power clock-check-bad

# the stage under check, placed now and routed later (make checks STAGE=13_finish)
STAGE ?= 8_place
CHECKS = build/checks/$(STAGE)
.PRECIOUS: $(CHECKS)/power/%_pins.saif $(CHECKS)/power/%_power.txt
CELL_MODELS = build/checks/cells/asap7.v
# the design description whose RTL and bench give the power runs their windows
DESIGN_JSON = design.json

# the checks read a copy of the stage, taken when the stage changes, so that a flow run in the
# meantime cannot mix two layouts into one set of figures; the flow's own targets are left out of the
# prerequisites, so that a check never starts a layout stage
SNAPSHOT = $(CHECKS)/stage
STAGE_DEF = $(SNAPSHOT)/$(STAGE).def
STAGE_ODB = $(SNAPSHOT)/$(STAGE).odb
NETLIST = $(SNAPSHOT)/$(STAGE).v
SCAN_CHAINS = $(SNAPSHOT)/scan_chains.txt

checks: scan-shift vt-mix utilization coef-rf clock-gating idle-power
	@echo "checks of $(STAGE): scan shift, Vt mix, utilization, register file, clock gating and idle power all passed"

$(SNAPSHOT)/copied: FORCE
	@test -e $(BUILD)/$(STAGE).odb || { echo "no $(BUILD)/$(STAGE).odb: build the stage first"; exit 1; }
	@mkdir -p $(SNAPSHOT)
	@if [ ! -e $@ ] || [ $(BUILD)/$(STAGE).odb -nt $@ ] || [ $(BUILD)/reports/scan_chains.txt -nt $@ ]; then \
	  echo "copy of $(STAGE)"; \
	  cp $(BUILD)/$(STAGE).odb $(BUILD)/$(STAGE).def $(BUILD)/$(STAGE).sha $(BUILD)/reports/scan_chains.txt $(SNAPSHOT)/ && \
	  if [ -e $(BUILD)/$(STAGE).v ]; then cp $(BUILD)/$(STAGE).v $(SNAPSHOT)/; else \
	    CFR_BUILD=$(SNAPSHOT) CFR_STAGE=$(STAGE) CFR_NETLIST_OUT=$(NETLIST) $(LAYOUT) scripts/netlist.tcl > $(SNAPSHOT)/netlist.log 2>&1 || { tail -20 $(SNAPSHOT)/netlist.log; exit 1; }; fi && \
	  touch $@; fi

# the kit's cell models in all three flavours, with delayed flop outputs
$(CELL_MODELS): scripts/cell_models.py
	@mkdir -p $(@D)
	python3 scripts/cell_models.py $@

# scan shift through all 24 chains, then the same on a copy with chain 9's first scan input tied low, which must fail
scan-shift: $(SNAPSHOT)/copied $(CELL_MODELS)
	@mkdir -p $(CHECKS)/scan
	python3 scripts/scan_table.py $(SCAN_CHAINS) $(CHECKS)/scan/chains.hex
	python3 tests/scan/files.py $(NETLIST) $(CELL_MODELS) > $(CHECKS)/scan/files.f
	$(SIMULATE) $(SIMULATE_THREADS) -f $(CHECKS)/scan/files.f --top cfr_scan_tb --seed 1 +chains=$(CHECKS)/scan/chains.hex > $(CHECKS)/scan/shift.log 2>&1 || { tail -20 $(CHECKS)/scan/shift.log; exit 1; }
	grep "^PASS cfr_scan_tb" $(CHECKS)/scan/shift.log
	python3 scripts/break_scan.py $(NETLIST) $(SCAN_CHAINS) 9 $(CHECKS)/scan/broken.v
	python3 tests/scan/files.py $(CHECKS)/scan/broken.v $(CELL_MODELS) > $(CHECKS)/scan/broken.f
	! $(SIMULATE) $(SIMULATE_THREADS) -f $(CHECKS)/scan/broken.f --top cfr_scan_tb --seed 1 +chains=$(CHECKS)/scan/chains.hex > $(CHECKS)/scan/broken.log 2>&1
	grep "^chain 9: .* bits wrong" $(CHECKS)/scan/broken.log

# SLVT share, then a copy with every RVT cell made SLVT, which must fail
vt-mix: $(SNAPSHOT)/copied
	@mkdir -p $(CHECKS)
	python3 scripts/vt_mix.py $(STAGE_DEF)
	sed -e '/^COMPONENTS/,/^END COMPONENTS/s/_ASAP7_75t_R + /_ASAP7_75t_SL + /' $(STAGE_DEF) > $(CHECKS)/bad_vt.def
	! python3 scripts/vt_mix.py $(CHECKS)/bad_vt.def > $(CHECKS)/bad_vt.txt
	grep "^MISS vt_mix" $(CHECKS)/bad_vt.txt

# cells, taps and macros over the core, then a copy with the first placed cell moved off the core, which must fail
utilization: $(SNAPSHOT)/copied
	@mkdir -p $(CHECKS)
	python3 scripts/utilization.py $(STAGE_DEF)
	sed -e '0,/+ PLACED ( [0-9]* [0-9]* )/s//+ PLACED ( 0 0 )/' $(STAGE_DEF) > $(CHECKS)/bad_utilization.def
	! python3 scripts/utilization.py $(CHECKS)/bad_utilization.def > $(CHECKS)/bad_utilization.txt
	grep "^MISS utilization.*outside the core" $(CHECKS)/bad_utilization.txt

# register file region and read nets, then a copy with one storage flop moved to the die's corner, which must
# fail: on read net length where lengths come from placement, and on the fence where the wires are routed
coef-rf: $(SNAPSHOT)/copied
	@mkdir -p $(CHECKS)
	python3 scripts/coef_rf.py $(STAGE_DEF)
	sed -e '/^    - u_macs.u_coef_rf.entry\\\[0\\\]\\\[0\\\]\$$_DFFE_PP_ /s/+ PLACED ( [0-9]* [0-9]* )/+ PLACED ( 2160 2160 )/' $(STAGE_DEF) > $(CHECKS)/bad_coef_rf.def
	! python3 scripts/coef_rf.py $(CHECKS)/bad_coef_rf.def > $(CHECKS)/bad_coef_rf.txt
	grep -E "^MISS (read nets|fence region)" $(CHECKS)/bad_coef_rf.txt

# flops behind a clock gate, then a copy with every gate's enable tied high, which must fail
clock-gating: $(SNAPSHOT)/copied
	@mkdir -p $(CHECKS)
	python3 scripts/clock_gating.py $(NETLIST)
	sed -e "s/\.ENA([^()]*)/.ENA(1'b1)/" $(NETLIST) > $(CHECKS)/bad_gating.v
	! python3 scripts/clock_gating.py $(CHECKS)/bad_gating.v > $(CHECKS)/bad_gating.txt
	grep "^MISS clock_gating" $(CHECKS)/bad_gating.txt

# activity of the idle stretch and of the first workload symbol on the netlist, and their power
$(CHECKS)/power/%_pins.saif: $(SNAPSHOT)/copied $(CELL_MODELS) scripts/power_run.py scripts/power_window.sv scripts/saif_window.py
	python3 scripts/power_run.py --design $(DESIGN_JSON) --test $* --netlist $(NETLIST) --cells $(CELL_MODELS) --simulate "$(SIMULATE) $(SIMULATE_THREADS)" --window "$(SIMULATE_WINDOW)" --out $(CHECKS)/power
$(CHECKS)/power/%_power.txt: $(CHECKS)/power/%_pins.saif scripts/power.tcl
	CFR_BUILD=$(SNAPSHOT) CFR_STAGE=$(STAGE) CFR_SAIF=$(CHECKS)/power/$*_pins.saif CFR_POWER_OUT=$@ $(LAYOUT) scripts/power.tcl > $(CHECKS)/power/$*_power.log 2>&1 || { tail -20 $(CHECKS)/power/$*_power.log; exit 1; }

# idle power against the workload's, then the workload's own report given as idle, which must fail
idle-power: $(CHECKS)/power/idle_power.txt $(CHECKS)/power/workload_power.txt
	python3 scripts/idle_power.py $^
	! python3 scripts/idle_power.py $(CHECKS)/power/workload_power.txt $(CHECKS)/power/workload_power.txt > $(CHECKS)/power/bad_idle.txt
	grep "^MISS idle_power" $(CHECKS)/power/bad_idle.txt

# the routed clock check on a copy with clk's largest leaf buffer moved at least 150 um from its sinks and
# its two nets routed again, which must fail at SS; make clock-check-routed runs it before the real check
CLOCK_BAD = build/checks/clock_bad
clock-check-routed: clock-check-bad
clock-check-bad:
	@test -e $(BUILD)/13_finish.odb || { echo "no $(BUILD)/13_finish.odb: build the stage first"; exit 1; }
	@rm -rf $(CLOCK_BAD) && mkdir -p $(CLOCK_BAD)
	CFR_STAGE=13_finish CFR_MOVED_BUILD=$(CLOCK_BAD) $(LAYOUT) scripts/move_clock_leaf.tcl > $(CLOCK_BAD)/move.log 2>&1 || { tail -20 $(CLOCK_BAD)/move.log; exit 1; }
	grep "^moved " $(CLOCK_BAD)/move.log
	! python3 scripts/clock_tree.py --build $(CLOCK_BAD) --stage 13_finish --parasitics extracted --corners ss --layout "$(LAYOUT)" > $(CLOCK_BAD)/check.txt
	grep -E "^ss +clk (skew|insertion) .* MISS" $(CLOCK_BAD)/check.txt
