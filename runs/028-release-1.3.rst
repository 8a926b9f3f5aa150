028 Release 1.3: release run of the ECO layout
==============================================

``make signoff RELEASE=1 SIGNOFF_THREADS=6`` from a clean checkout of
commit d2a4018 with an empty build folder and the lock beside it. The
commit changes only the grid input's description, a measurement target and
run records against release 1.2, so the run is the release run of
``cfr-eco2`` that release 1.2 left open, against the record of run 026.

Build
-----

Release 1.0's layout came out as run 019's finished DEF (MD5
97e50c8b9e44577365ac285c811a87b0) and the ECO as run 026's (MD5
28b0765d36f01d7205423037c6b0efbd). The ECO netlist again had 650 cells
added, 29 pins reconnected and 148 cells swept, and the frozen except list
matched the 163 swept cells. The picture of run 026 (``runs/026-eco.png``)
shows this layout.

Sign-off
--------

``signoff run signoff/cfr_eco2.toml -j 6 --release`` took 1 h 24 min::

    PASS  slack        42 of 42 items passed, 1903 s
    PASS  clocks       16 of 16 items passed, 3725 s
    PASS  ir           2 of 2 items passed, 3880 s
    PASS  drc          3 of 3 items passed, 5014 s
    PASS  mutants      2 of 2 items passed, 5044 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_symbol_cycles=25190 ... setup_slack_ns=0.012969 hold_slack_ns=0.008956 ...
    SIGNOFF PASS cfr-eco2: 31 passed; not applicable: antenna, levels, faults

The figures equal run 026's: setup +13.0 ps, hold +9.0 ps, clock slew
29.3 ps at TT, static drop 2.42% on VDD and 2.51% on VSS, 170.2 mW, goals
775 cells added, none moved and 1,701 nets rerouted. The rtl check again
leaves 43 of 88,869 compare points on 20,000 random cycles, and the same
six mutants survive.

Project checks
--------------

``make eco-checks``, ``eco-clock-check`` and ``eco-views-check`` passed,
each also failing on its broken copy::

    PASS cfr_scan_tb: 24 chains, 2612 shifts, 33664 bits checked at scan_out
    ok   vt_mix: SLVT 31.9% of placed cells (at most 35%)
    ok   clock_gating: 96.5% of flops behind a clock gate (at least 90%)
    ok   idle_power: standard cells 7.5% of the workload (at most 15%)
    ss     clk skew                    49.4    60.0  pass
    passed: signoff eco-checks eco-clock-check eco-views-check

The whole run took 2 h 11 min, and memory in use read at most 33 GB of 47.
Nothing ran beside it.
