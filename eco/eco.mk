# the ECO of release 1.2 (functional ECO 1 and its repairs): the patched copy of the frozen sources,
# its synthesis, and the ECO on release 1.0's finished layout
ECO = build/eco
ECO_CONFIG = signoff/cfr_eco2.toml
ECO_PATCHES = eco/rtl.patch eco/rtl_repair.patch $(wildcard eco/tb.patch eco/tb_repair.patch)
ECO_SOURCES = $(wildcard rtl/*.v rtl/*.vh tb/*.sv models/*.v)
ECO_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM

# the checks and views of the ECO layout run the release 1.0 rules in a make whose BUILD is the ECO's
# folder, where the rules below would name the same files as those of the flow
ifneq ($(BUILD),$(ECO))

.PHONY: eco-src eco-synth

# the frozen RTL, bench and models, copied and patched beside the last copy and then put in its place,
# since a sign-off run may be reading it; ok holds the sums of the patched RTL, so that synthesis follows
# a change of the RTL and not one of the bench
$(ECO)/src.sha: $(ECO_SOURCES) $(ECO_PATCHES) FORCE
	$(hash)
$(ECO)/src/ok: $(ECO)/src.sha
	rm -rf $(ECO)/src.new $(ECO)/src.old
	mkdir -p $(ECO)/src.new
	cp -r rtl tb models $(ECO)/src.new/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO)/src.new < $$patch || exit 1; done
	cd $(ECO)/src.new && sha256sum rtl/* > ok
	if [ -d $(ECO)/src ]; then mv $(ECO)/src $(ECO)/src.old; fi
	mv $(ECO)/src.new $(ECO)/src
	rm -rf $(ECO)/src.old
eco-src: $(ECO)/src/ok

# synthesis of the patched RTL with the frozen synthesis script
$(ECO)/synth.sha: $(ECO)/src/ok tools/synth.tcl $(FLOW_SDC) eco/design.json FORCE
	$(hash)
$(ECO)/synth/cfr.v: $(ECO)/synth.sha
	@mkdir -p $(ECO)/synth
	python3 scripts/design_files.py eco/design.json > $(ECO)/synth/files.f
	$(SYNTHESIZE) $(ECO)/synth $(ECO)/synth/files.f $(FLOW_SDC) > $(ECO)/synth/synth.log 2>&1 || { tail -20 $(ECO)/synth/synth.log; exit 1; }
	python3 scripts/units.py $(ECO)/synth/cfr.v > $(ECO)/synth/units.txt
	@grep -h "FLOW-040" $(ECO)/synth/synth.log
eco-synth: $(ECO)/synth/cfr.v

# the patch: cones of new and changed registers, from the patched netlist against release 1.0's
$(ECO)/patch.sha: $(BUILD)/synth/cfr.v $(ECO)/synth/cfr.v eco/cones.py FORCE
	$(hash)
$(ECO)/patch.txt: $(ECO)/patch.sha
	python3 eco/cones.py $(BUILD)/synth/cfr.v $(ECO)/synth/cfr.v $(ECO_LIB) $@ > $(ECO)/cones.log 2>&1 || { tail -20 $(ECO)/cones.log; exit 1; }
	@head -1 $(ECO)/cones.log

# the ECO netlist, sign-off's synthesized reference for the ECO layout: release 1.0's synthesized netlist
# with the same patch that the ECO puts into release 1.0's layout
$(ECO)/netlist.sha: $(BUILD)/synth/cfr.v $(ECO)/patch.txt eco/netlist.py FORCE
	$(hash)
$(ECO)/netlist/cfr.v: $(ECO)/netlist.sha
	@mkdir -p $(@D)
	python3 eco/netlist.py $(BUILD)/synth/cfr.v $(ECO)/patch.txt $@ > $(ECO)/netlist/netlist.log 2>&1 || { tail -20 $(ECO)/netlist/netlist.log; exit 1; }
	@cat $(ECO)/netlist/netlist.log
.PHONY: eco-netlist eco-netlist-equivalence
eco-netlist: $(ECO)/netlist/cfr.v

# the ECO netlist against the patched RTL
eco-netlist-equivalence: $(ECO)/netlist/cfr.v $(ECO)/synth/cfr.v
	$(PROVE) $(ECO) $(ECO)/netlist/cfr.v $(ECO)/netlist/equivalence

# ECO stages on release 1.0's finished layout, each from the one before
define eco_stage
$(ECO)/$(1).sha: $(2) flow/settings.tcl eco/$(3).tcl $(FLOW_SDC) $(wildcard tools/eco/*.tcl) FORCE
	$$(hash)
$(ECO)/$(1).odb: $(ECO)/$(1).sha
	@mkdir -p $(ECO)/reports
	CFR_BUILD=$(ECO) CFR_HOOKS=tools/eco CFR_ECO_START=$(BUILD)/13_finish.odb CFR_ECO_CHAINS=$(BUILD)/reports/scan_chains.txt \
	  $(LAYOUT) eco/$(3).tcl > $(ECO)/$(1).log 2>&1 || { tail -20 $(ECO)/$(1).log; exit 1; }
endef
$(eval $(call eco_stage,1_patch,$(BUILD)/13_finish.odb $(ECO)/patch.txt,patch))
$(eval $(call eco_stage,2_route,$(ECO)/1_patch.odb,route))
$(eval $(call eco_stage,3_repair,$(ECO)/2_route.odb,repair))
$(eval $(call eco_stage,13_finish,$(ECO)/3_repair.odb,finish))

.PHONY: eco-patch eco-route eco-repair eco-finish
eco-patch: $(ECO)/1_patch.odb
eco-route: $(ECO)/2_route.odb
eco-repair: $(ECO)/3_repair.odb
eco-finish: $(ECO)/13_finish.odb

# the ECO layout merged with the cells' own layouts
$(ECO)/cfr.gds: $(ECO)/13_finish.odb flow/gds.py
	$(MERGE) flow/gds.py $(ECO)/13_finish.def $@ > $(ECO)/gds.log 2>&1 || { tail -20 $(ECO)/gds.log; exit 1; }
.PHONY: eco-gds eco-views eco-views-update eco-views-check eco-checks eco-clock-check
eco-gds: $(ECO)/cfr.gds

# hand-off views and the project's checks of the ECO layout: the release 1.0 rules, pointed at the ECO's
# build folder, in a make of their own, with their own snapshot folder
ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO) CHECKS=build/checks/eco2 DESIGN_JSON=eco/design.json
eco-views: $(ECO)/13_finish.odb
	$(ECO_MAKE) views
eco-views-update: $(ECO)/13_finish.odb
	$(ECO_MAKE) views-update VIEWS_DIR=views/eco2
eco-views-check: $(ECO)/13_finish.odb
	$(ECO_MAKE) views-check
eco-checks: $(ECO)/13_finish.odb
	$(ECO_MAKE) checks STAGE=13_finish
# the clock check's script is called here and not through clock-check-routed, whose prerequisite would
# take the flow's stage rules into the ECO's folder and rebuild release 1.0 there from synthesis on
eco-clock-check: $(ECO)/13_finish.odb
	$(ECO_MAKE) clock-check-bad CLOCK_BAD=build/checks/eco2_clock_bad
	python3 scripts/clock_tree.py --build $(ECO) --stage 13_finish --parasitics extracted --layout "$(LAYOUT)"

# picture of the ECO layout, the patch's cells marked
$(ECO)/reports/eco.png: $(ECO)/13_finish.odb eco/picture.tcl eco/overlay.py
	CFR_BUILD=$(ECO) $(PICTURE) eco/picture.tcl > $(ECO)/picture.log 2>&1 || { tail -20 $(ECO)/picture.log; exit 1; }
	python3 eco/overlay.py $(ECO)/13_finish.def $(ECO)/reports/eco_patch.txt $(ECO)/reports/eco_full.png $@
.PHONY: eco-picture
eco-picture: $(ECO)/reports/eco.png

# the repaired ECO netlist, before fill, against the patched RTL
.PHONY: eco-equivalence
eco-equivalence: $(ECO)/3_repair.odb
	$(PROVE) $(ECO) $(ECO)/3_repair.v

# the frozen check's except list against the cells that the ECO swept, then a copy of the list with its
# first name dropped, which must fail
.PHONY: eco-frozen-check
eco-frozen-check: $(ECO)/1_patch.odb
	python3 eco/frozen_except.py $(ECO)/reports/eco_patch.txt $(ECO_CONFIG) --check
	@mkdir -p build/checks/eco2
	sed '0,/^  "/{/^  "/d}' $(ECO_CONFIG) > build/checks/eco2/bad_except.toml
	! python3 eco/frozen_except.py $(ECO)/reports/eco_patch.txt build/checks/eco2/bad_except.toml --check > build/checks/eco2/bad_except.txt 2>&1
	grep "does not match" build/checks/eco2/bad_except.txt

# the patched bench with one lane, which sign-off's runs at two lanes leave out: a symbol's length
# against the reference model's schedule, and its output bit-exact
.PHONY: eco-bench-one-lane
eco-bench-one-lane: $(ECO)/src/ok
	@mkdir -p build/checks/eco2
	python3 tests/unit/top/files.py --design eco/design.json $(addprefix $(ECO)/src/tb/,cfr_tb_axi.sv cfr_tb_source.sv cfr_tb_sink.sv cfr_tb_repair.sv cfr_tb.sv) > build/checks/eco2/one_lane.f
	$(SIMULATE) $(SIMULATE_THREADS) -f build/checks/eco2/one_lane.f --top cfr_tb +define+CFR_LANES=1 +test=lanes > build/checks/eco2/one_lane.log 2>&1 || { tail -20 build/checks/eco2/one_lane.log; exit 1; }
	grep "^FIGURE lanes" build/checks/eco2/one_lane.log
	tail -1 build/checks/eco2/one_lane.log | grep -x "BENCH PASS"

# the grid input's rate for the interface description: two symbols back to back at one beat a cycle,
# at each lane count, with the probe beside the patched bench; each run must pass and report both symbols
.PHONY: grid-rate
grid-rate: $(ECO)/src/ok
	@mkdir -p build/checks/grid_rate
	python3 tests/unit/top/files.py --design eco/design.json $(addprefix $(ECO)/src/tb/,cfr_tb_axi.sv cfr_tb_source.sv cfr_tb_sink.sv cfr_tb_repair.sv cfr_tb.sv) > build/checks/grid_rate/files.f
	for lanes in 2 1; do \
	  $(SIMULATE) $(SIMULATE_THREADS) -f build/checks/grid_rate/files.f scripts/grid_rate.sv --top cfr_tb --top grid_rate \
	    +define+CFR_LANES=$$lanes +test=backtoback > build/checks/grid_rate/lanes_$$lanes.log 2>&1 \
	    || { tail -20 build/checks/grid_rate/lanes_$$lanes.log; exit 1; }; \
	  tail -1 build/checks/grid_rate/lanes_$$lanes.log | grep -qx "BENCH PASS" || exit 1; \
	  test `grep -c "^GRID_RATE symbol [01] beats 2304 " build/checks/grid_rate/lanes_$$lanes.log` = 2 || exit 1; \
	  sed -n "s/^GRID_RATE/LANES = $$lanes:/p" build/checks/grid_rate/lanes_$$lanes.log; \
	done

# router violations and slack of the ECO's repair stage, against the open items
.PHONY: eco-route-check eco-early
eco-route-check:
	python3 scripts/route_check.py $(ECO)/reports

# sign-off's constraint and tap checks on the repaired ECO layout
eco-early: $(ECO)/3_repair.odb
	signoff run $(ECO_CONFIG) -j $(THREADS) --early $(ECO)/3_repair.def

endif
