include flow/config.mk
include tools/tools.mk
include scripts/checks.mk
include scripts/views.mk
include eco/eco.mk
include scripts/budget_edge.mk

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: all model-test reset-check synth floorplan macros pins pdn scan place cts route_global route eco finish gds congestion congestion-routed clock-check clock-check-routed picture picture-route equivalence equivalence-routed check route-check route-check-bad worst-paths bumps bumps-check early early-routed signoff-ci signoff signoff-1.0 ci ci-placed FORCE

RTL := $(shell python3 scripts/design_files.py --deps)

all: place

# a stage reruns when the content of its inputs changes: the .sha file only moves when the sums do
define hash
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# synthesis
$(BUILD)/synth.sha: $(RTL) tools/synth.tcl $(FLOW_SDC) FORCE
	$(hash)
$(BUILD)/synth/cfr.v: $(BUILD)/synth.sha
	@mkdir -p $(BUILD)/synth
	python3 scripts/design_files.py > $(BUILD)/synth/files.f
	$(SYNTHESIZE) $(BUILD)/synth $(BUILD)/synth/files.f $(FLOW_SDC) > $(BUILD)/synth/synth.log 2>&1 || { tail -20 $(BUILD)/synth/synth.log; exit 1; }
	python3 scripts/units.py $(BUILD)/synth/cfr.v > $(BUILD)/synth/units.txt
	@grep -h "FLOW-040" $(BUILD)/synth/synth.log
synth: $(BUILD)/synth/cfr.v

# layout stages, each from the one before
define stage
$(BUILD)/$(1).sha: $(2) flow/settings.tcl flow/$(3).tcl $(FLOW_SDC) $(wildcard tools/hooks/*.tcl) FORCE
	$$(hash)
$(BUILD)/$(1).odb: $(BUILD)/$(1).sha
	$(LAYOUT) flow/$(3).tcl > $(BUILD)/$(1).log 2>&1 || { tail -20 $(BUILD)/$(1).log; exit 1; }
endef
$(eval $(call stage,1_floorplan,$(BUILD)/synth/cfr.v,floorplan))
$(eval $(call stage,2_macros,$(BUILD)/1_floorplan.odb,macros))
$(eval $(call stage,3_pins,$(BUILD)/2_macros.odb,pins))
$(eval $(call stage,4_pdn,$(BUILD)/3_pins.odb,pdn))
$(eval $(call stage,5_scan_swap,$(BUILD)/4_pdn.odb,scan_swap))
$(eval $(call stage,6_global_place,$(BUILD)/5_scan_swap.odb,global_place))
$(eval $(call stage,7_scan_stitch,$(BUILD)/6_global_place.odb,scan_stitch))
$(eval $(call stage,8_place,$(BUILD)/7_scan_stitch.odb,place))
$(eval $(call stage,9_cts,$(BUILD)/8_place.odb,cts))
$(eval $(call stage,10_route_global,$(BUILD)/9_cts.odb,route_global))
$(eval $(call stage,11_route_detail,$(BUILD)/10_route_global.odb,route_detail))
$(eval $(call stage,12_eco,$(BUILD)/11_route_detail.odb,eco))
$(eval $(call stage,13_finish,$(BUILD)/12_eco.odb,finish))

floorplan: $(BUILD)/2_macros.odb
pins: $(BUILD)/3_pins.odb
pdn: $(BUILD)/4_pdn.odb
scan: $(BUILD)/7_scan_stitch.odb
place: $(BUILD)/8_place.odb
cts: $(BUILD)/9_cts.odb
route_global: $(BUILD)/10_route_global.odb
route: $(BUILD)/11_route_detail.odb
eco: $(BUILD)/12_eco.odb
finish: $(BUILD)/13_finish.odb
gds: $(BUILD)/cfr.gds

# congestion of the placed layout by a global route on it, and its picture
congestion: $(BUILD)/8_place.odb flow/congestion.tcl flow/congestion_picture.tcl
	$(LAYOUT) flow/congestion.tcl > $(BUILD)/congestion.log 2>&1 || { tail -20 $(BUILD)/congestion.log; exit 1; }
	$(HEATMAP) flow/congestion_picture.tcl > $(BUILD)/congestion_picture.log 2>&1 || { tail -20 $(BUILD)/congestion_picture.log; exit 1; }
	python3 scripts/thumbnail.py $(BUILD)/reports/congestion_8_place_full.png $(BUILD)/reports/congestion_place.png

# the picture of the same on the repaired placement that detailed routing starts from
congestion-routed: $(BUILD)/10_route_global.odb flow/congestion_picture.tcl
	CFR_CONGESTION_STAGE=10_route_global $(HEATMAP) flow/congestion_picture.tcl > $(BUILD)/congestion_routed.log 2>&1 || { tail -20 $(BUILD)/congestion_routed.log; exit 1; }
	python3 scripts/thumbnail.py $(BUILD)/reports/congestion_10_route_global_full.png $(BUILD)/reports/congestion_route.png

# picture of the routed layout
$(BUILD)/reports/route.png: $(BUILD)/12_eco.odb flow/picture_route.tcl
	$(PICTURE) flow/picture_route.tcl > $(BUILD)/picture_route.log 2>&1 || { tail -20 $(BUILD)/picture_route.log; exit 1; }
	python3 scripts/thumbnail.py $(BUILD)/reports/route_full.png $@
picture-route: $(BUILD)/reports/route.png

# the finished layout merged with the cells' own layouts
$(BUILD)/cfr.gds: $(BUILD)/13_finish.odb flow/gds.py
	$(MERGE) flow/gds.py $(BUILD)/13_finish.def $@ > $(BUILD)/gds.log 2>&1 || { tail -20 $(BUILD)/gds.log; exit 1; }

# insertion delay and skew of both trees at SS, TT and FF, after the tree and after routing
clock-check: $(BUILD)/9_cts.odb
	python3 scripts/clock_tree.py --stage 9_cts --layout "$(LAYOUT)"
clock-check-routed: $(BUILD)/13_finish.odb
	python3 scripts/clock_tree.py --stage 13_finish --parasitics extracted --layout "$(LAYOUT)"

# picture of the placed layout
$(BUILD)/reports/place.png: $(BUILD)/8_place.odb flow/picture.tcl
	$(PICTURE) flow/picture.tcl > $(BUILD)/picture.log 2>&1 || { tail -20 $(BUILD)/picture.log; exit 1; }
	python3 scripts/thumbnail.py $(BUILD)/reports/place_full.png $@
picture: $(BUILD)/reports/place.png

# the placed netlist against the RTL
$(BUILD)/equivalence.ok: $(BUILD)/8_place.odb $(RTL) $(PROVE_SCRIPT)
	$(PROVE) $(BUILD) && touch $@
equivalence: $(BUILD)/equivalence.ok

# the routed netlist, before fill, against the RTL
equivalence-routed: $(BUILD)/12_eco.odb $(RTL)
	$(PROVE) $(BUILD) $(BUILD)/12_eco.v

# floorplan and scan targets, then the same check on a copy with one memory turned R180, which must fail
check: $(BUILD)/8_place.odb
	python3 scripts/check_floorplan.py $(BUILD)
	sed -e '0,/fakeram7_2048x39 + FIXED \(.*\) FN/s//fakeram7_2048x39 + FIXED \1 S/' $(BUILD)/8_place.def > $(BUILD)/reports/bad.def
	! python3 scripts/check_floorplan.py $(BUILD) $(BUILD)/reports/bad.def > $(BUILD)/reports/bad_check.txt
	grep "^MISS orientation" $(BUILD)/reports/bad_check.txt

# the bump array in the sign-off configuration, written from the power grid, and its check
bumps: $(BUILD)/4_pdn.odb
	python3 scripts/bumps.py $(BUILD)/reports/bumps.txt signoff/cfr_common.toml
bumps-check: $(BUILD)/4_pdn.odb
	python3 scripts/bumps.py $(BUILD)/reports/bumps.txt signoff/cfr_common.toml --check

# router violations and slack after routing, where a miss fails unless the open items list it;
# the check reads the reports as they stand and never starts a layout stage
route-check:
	python3 scripts/route_check.py $(BUILD)/reports

# the worst setup paths at SS on the finished layout, by unit, memory and share of wire delay
MACRO_MASTERS = fakeram7_2048x39 fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64
worst-paths: $(BUILD)/13_finish.odb scripts/worst_paths.tcl scripts/worst_paths.py
	CFR_PATHS_OUT=$(BUILD)/reports/worst_paths.rpt $(LAYOUT) scripts/worst_paths.tcl > $(BUILD)/worst_paths.log 2>&1 || { tail -20 $(BUILD)/worst_paths.log; exit 1; }
	python3 scripts/worst_paths.py $(BUILD)/reports/worst_paths.rpt 20 $(MACRO_MASTERS) | tee $(BUILD)/reports/worst_paths.txt

# the same check on doctored copies of the reports, each of which must fail: one router violation
# added with no open items, the slack line dropped, and a row for the router while it is clean
ROUTE_BAD = build/checks/route_bad
ROUTE_REPORTS = eco_drc.rpt eco_summary.txt eco_timing.txt
route-check-bad:
	@rm -rf $(ROUTE_BAD)
	@for name in violation no_slack stale_row; do mkdir -p $(ROUTE_BAD)/$$name && cp $(addprefix $(BUILD)/reports/,$(ROUTE_REPORTS)) $(ROUTE_BAD)/$$name/; done
	touch $(ROUTE_BAD)/no_rows
	printf 'violation type: Short\n\tsrcs: net:scan_en net:VSS\n\tbbox = (10.0000, 10.0000) - (10.0540, 10.0180) on Layer M2\n' >> $(ROUTE_BAD)/violation/eco_drc.rpt
	! python3 scripts/route_check.py $(ROUTE_BAD)/violation --pending $(ROUTE_BAD)/no_rows > $(ROUTE_BAD)/violation.txt 2>&1
	grep "^MISS flow:route_drc: [1-9][0-9]* violation" $(ROUTE_BAD)/violation.txt
	sed -i '/^repaired /d' $(ROUTE_BAD)/no_slack/eco_summary.txt
	! python3 scripts/route_check.py $(ROUTE_BAD)/no_slack > $(ROUTE_BAD)/no_slack.txt 2>&1
	grep "^ERROR route-check: .* 0 lines start with 'repaired'" $(ROUTE_BAD)/no_slack.txt
	: > $(ROUTE_BAD)/stale_row/eco_drc.rpt
	sed -i 's/^antenna_violations .*/antenna_violations 0/' $(ROUTE_BAD)/stale_row/eco_summary.txt
	echo "flow:route_drc  the router left violations" > $(ROUTE_BAD)/stale_row/pending
	! python3 scripts/route_check.py $(ROUTE_BAD)/stale_row --pending $(ROUTE_BAD)/stale_row/pending > $(ROUTE_BAD)/stale_row.txt 2>&1
	grep "^MISS flow:route_drc: pending row with nothing failing" $(ROUTE_BAD)/stale_row.txt

# sign-off's constraint and tap checks on the placed layout
early: $(BUILD)/8_place.odb
	signoff run signoff/cfr.toml -j $(THREADS) --early $(BUILD)/8_place.def

# the same on the routed layout, given as the detailed route's DEF
early-routed: $(BUILD)/12_eco.odb
	signoff run signoff/cfr.toml -j $(THREADS) --early $(BUILD)/12_eco.def

# sign-off's checks of the RTL and the testbench, which need no layout: the ECO's patched RTL and bench
# with coverage and mutants, and release 1.0's frozen RTL and bench
signoff-ci: eco-src
	signoff run $(ECO_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff-ci-eco
	signoff run signoff/cfr.toml -j $(THREADS) --only lock,design,bench --out build/signoff-ci

# reference model tests
model-test:
	python3 -m pytest model -q

# four-state reset of the whole design: no control output unknown after reset
reset-check:
	@mkdir -p build/checks
	python3 tests/unit/top/files.py tests/unit/top/cfr_reset_tb.sv > build/checks/reset.f
	$(SIMULATE) -f build/checks/reset.f --top cfr_reset_tb --seed 1 > build/checks/reset.log 2>&1 || { tail -20 build/checks/reset.log; exit 1; }
	grep "PASS cfr_reset_tb" build/checks/reset.log

# CI: the model and the budget edge search, the reset check, the flow at full size through detailed routing
# and the ECO stage, the router and slack check against the open items, the early sign-off and the equivalence
# proof of the routed netlist, the floorplan check, and the finished layout's views with their check; then
# the functional ECO on that layout with its router and slack check, early sign-off, the equivalence proofs of
# its repaired netlist and of its ECO netlist against the patched RTL, and the frozen except list. Sign-off's checks of the RTL and the benches run beside the flow,
# into build/signoff-ci.log. Every step runs after a failure too, but those that read a layout only after the
# flow that builds it finished.
CI_ROUTED = route-check route-check-bad early-routed equivalence-routed check finish views-check
CI_ECO = eco-route-check eco-early eco-equivalence eco-netlist-equivalence eco-frozen-check
ci:
	@passed=""; failed=""; \
	step() { echo "== make $$*"; if $(MAKE) --no-print-directory "$$@"; then passed="$$passed $$1"; else failed="$$failed $$1"; return 1; fi; }; \
	mkdir -p build; rm -f build/signoff-ci.status; \
	{ $(MAKE) --no-print-directory signoff-ci > build/signoff-ci.log 2>&1; echo $$? > build/signoff-ci.status; } & \
	step model-test; step budget-edge-check; step budget-edge-check-bad; step reset-check; step eco-bench-one-lane; \
	if step eco picture-route; then \
	  for name in $(CI_ROUTED); do step $$name; done; \
	  if step eco-repair; then for name in $(CI_ECO); do step $$name; done; \
	  else failed="$$failed $(CI_ECO)"; echo "not run after the ECO stopped: $(CI_ECO)"; fi; \
	else failed="$$failed $(CI_ROUTED) eco-repair $(CI_ECO)"; echo "not run after the flow stopped: $(CI_ROUTED) eco-repair $(CI_ECO)"; fi; \
	wait; \
	echo "== make signoff-ci (beside the flow)"; cat build/signoff-ci.log; \
	if [ "$$(cat build/signoff-ci.status 2>/dev/null)" = 0 ]; then passed="$$passed signoff-ci"; else failed="$$failed signoff-ci"; fi; \
	echo "passed:$${passed:- none}"; \
	echo "failed:$${failed:- none}"; \
	echo "ci: $$(wc -w <<< "$$passed") passed, $$(wc -w <<< "$$failed") failed"; \
	[ -z "$$failed" ]

# the earlier CI run, through placement only, with the early sign-off and the equivalence proof there
ci-placed:
	$(MAKE) model-test reset-check
	$(MAKE) signoff-ci
	$(MAKE) place picture
	signoff run signoff/cfr.toml -j $(THREADS) --early $(BUILD)/8_place.def
	$(MAKE) equivalence check

# one whole sign-off run of a configuration, then the project's own checks of its routed layout. A plain
# run compares its figures with runs/signoff.csv; RECORD=1 writes them there instead, to be committed after
# a change that moves them (sign-off takes no record in a release run); RELEASE=1 adds the release bars,
# under which nothing may be open. Six threads suit the 15-core machine: a whole run of the ECO
# configuration held at most 35 GB of 47 in run 024, and three threads leave it past 5 h.
SIGNOFF_THREADS = 6
SIGNOFF_RECORD = $(if $(filter 1,$(RECORD)), --record)
SIGNOFF_RELEASE = $(if $(filter 1,$(RELEASE)), --release)
define signoff_run
	@passed=""; failed=""; \
	mkdir -p build/signoff; \
	echo "== signoff run $(1) -j $(SIGNOFF_THREADS)$(SIGNOFF_RECORD)$(SIGNOFF_RELEASE)"; \
	if signoff run $(1) -j $(SIGNOFF_THREADS)$(SIGNOFF_RECORD)$(SIGNOFF_RELEASE) 2>&1 | tee build/signoff/$(2).log && tail -1 build/signoff/$(2).log | grep -Eq "^SIGNOFF (PASS|OPEN)"; \
	then passed="$$passed signoff"; else failed="$$failed signoff"; fi; \
	for name in $(3); do \
	  echo "== make $$name"; if $(MAKE) --no-print-directory $$name; then passed="$$passed $${name%% *}"; else failed="$$failed $${name%% *}"; fi; \
	done; \
	echo "passed:$${passed:- none}"; \
	echo "failed:$${failed:- none}"; \
	[ -z "$$failed" ]
endef

# release 1.2: release 1.0's layout, the ECO on it to GDS with its views, the ECO
# configuration's whole sign-off, then the project's checks of the ECO layout
signoff:
	@echo "commit $$(git describe --always --dirty)"
	$(MAKE) gds
	$(MAKE) eco-gds eco-views eco-netlist eco-frozen-check
	$(call signoff_run,$(ECO_CONFIG),cfr_eco2,eco-checks eco-clock-check eco-views-check)

# release 1.0 alone, as it was signed off, with its own checks
signoff-1.0:
	@python3 -c 'import sys, tomllib; files = tomllib.load(open("signoff/cfr.toml", "rb")).get("files", {}); \
	  sys.exit(None if (files.get("def"), files.get("gds")) == ("$(BUILD)/13_finish.def", "$(BUILD)/cfr.gds") else \
	  "signoff/cfr.toml must name def = \"$(BUILD)/13_finish.def\" and gds = \"$(BUILD)/cfr.gds\" under [files]")'
	@echo "commit $$(git describe --always --dirty)"
	$(MAKE) gds
	$(MAKE) views
	$(call signoff_run,signoff/cfr.toml,cfr,"checks STAGE=13_finish" clock-check-routed views-check)

FORCE:
