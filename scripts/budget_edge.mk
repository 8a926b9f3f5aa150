# budget edge stimulus: the search and the testbench constants against the committed result
.PHONY: budget-edge-check budget-edge-check-bad

BUDGET_EDGE = build/edge/budget_edge
BUDGET_EDGE_RESULT = tests/cases/budget_edge/search.txt
BUDGET_EDGE_BENCH = tb/cfr_tb.sv

# the search runs every time, and its result moves into place only when every criterion held
$(BUDGET_EDGE)/search.txt: FORCE
	@mkdir -p $(@D)
	python3 -m model.budget_edge --bench $(BUDGET_EDGE_BENCH) --out $@.new > $(BUDGET_EDGE)/search.log 2>&1 || { tail -20 $(BUDGET_EDGE)/search.log; exit 1; }
	mv $@.new $@

budget-edge-check: $(BUDGET_EDGE)/search.txt
	diff $(BUDGET_EDGE_RESULT) $<
	@grep "^budget edge search:" $(BUDGET_EDGE)/search.log
	@echo "budget-edge-check: the search and the testbench constants match $(BUDGET_EDGE_RESULT)"

# doctored copies of the testbench, each of which must fail: user 0's coefficient one LSB off,
# which misses a criterion, and user 0 moved to the search's first hit, which meets every
# criterion but no longer matches the committed result
BUDGET_EDGE_BAD = build/edge/budget_edge_bad

budget-edge-check-bad:
	@rm -rf $(BUDGET_EDGE_BAD)
	@mkdir -p $(BUDGET_EDGE_BAD)/off_by_one $(BUDGET_EDGE_BAD)/first_hit
	sed "s/tone_coef\[3\]\[0\] = '{290, -395};/tone_coef[3][0] = '{291, -395};/" $(BUDGET_EDGE_BENCH) > $(BUDGET_EDGE_BAD)/off_by_one/cfr_tb.sv
	! cmp -s $(BUDGET_EDGE_BENCH) $(BUDGET_EDGE_BAD)/off_by_one/cfr_tb.sv
	! python3 -m model.budget_edge --bench $(BUDGET_EDGE_BAD)/off_by_one/cfr_tb.sv --out $(BUDGET_EDGE_BAD)/off_by_one/search.txt > $(BUDGET_EDGE_BAD)/off_by_one.txt 2>&1
	grep "^budget edge: testbench constants miss a criterion: user 0" $(BUDGET_EDGE_BAD)/off_by_one.txt
	sed "s/tone_coef\[3\]\[0\] = '{290, -395};/tone_coef[3][0] = '{256, -351};/" $(BUDGET_EDGE_BENCH) > $(BUDGET_EDGE_BAD)/first_hit/cfr_tb.sv
	! cmp -s $(BUDGET_EDGE_BENCH) $(BUDGET_EDGE_BAD)/first_hit/cfr_tb.sv
	python3 -m model.budget_edge --bench $(BUDGET_EDGE_BAD)/first_hit/cfr_tb.sv --out $(BUDGET_EDGE_BAD)/first_hit/search.txt > $(BUDGET_EDGE_BAD)/first_hit.log 2>&1
	! diff $(BUDGET_EDGE_RESULT) $(BUDGET_EDGE_BAD)/first_hit/search.txt > $(BUDGET_EDGE_BAD)/first_hit.txt
	grep "^< testbench: antenna 3, coefficient (290, -395)" $(BUDGET_EDGE_BAD)/first_hit.txt
	@echo "budget-edge-check-bad: both doctored testbenches failed as they should"
