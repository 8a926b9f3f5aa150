025 Release 1.2: whole sign-off, SIGNOFF PASS
=============================================

``make signoff RECORD=1 SIGNOFF_THREADS=6`` from a clean checkout of
commit 2acda82 with an empty build folder, on a replaced machine whose
tools ran far faster than before.

Build
-----

The flow rebuilt release 1.0's layout from its frozen RTL with the locked
clock-tree script in about five minutes, to the finished DEF of run 019
(MD5 97e50c8b9e44577365ac285c811a87b0), and took the ECO with the clock
lines of commit fb85fc0 to its finished DEF in three more (MD5
44dbc329a9ce5c88d87558fe10db5035, as in the development build after run
024). From the ECO's reports: 652 cells brought in and 163 swept, none of
the start moved; setup -69.0 ps and hold -16.1 ps on extracted wires
before repair, then 127 hold buffers and 35 setup buffers, and setup
+7.4 ps at SS and hold +10.0 ps at FF after it; global route left 105
gcell edges over the adjusted capacity, all with free tracks; no antenna
violation.

A first start from commit e9a72d3 was stopped after 6 minutes: sign-off's
rebuilt check failed, since the committed Liberty views of the ECO were
those of the old clock lines (1 and 121 entries differ), and its lock
check was N/A, since the checkout had no lock beside it. Commit 2acda82
took the rebuilt views, and the second checkout had the lock beside it.

Sign-off
--------

``signoff run signoff/cfr_eco2.toml -j 6 --record`` took 1 h 51 min::

    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  lock         2 of 2 items passed, 1 s
    PASS  equiv        6 of 6 items passed, 650 s
    PASS  frozen       6 of 6 items passed, 665 s
            note: placement: frozen.except allows 163 changes
    PASS  rtl          7 of 7 items passed, 2682 s
            note: not a full proof: 28 of 88869 compare points rest on 20000 random cycles (u_budget.user[0].u_user.excess[10], ...)
    PASS  slack        42 of 42 items passed, 2889 s
    PASS  gatesim      24 of 24 items passed, 4705 s
    PASS  ir           2 of 2 items passed, 5234 s
    PASS  drc          3 of 3 items passed, 5750 s
    PASS  mutants      2 of 2 items passed, 5759 s
    PASS  clocks       16 of 16 items passed, 5819 s
    PASS  routing      6 of 6 items passed, 6680 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cfr-eco2: 30 passed; not applicable: antenna, levels, faults, record

Items from the report:

- setup/func/SS +12.793 ps, ``u_seq.u_sched.symbol_start`` to
  ``u_budget.pref_shift[59]``; hold/func/FF +8.956 ps between two
  coefficient register file entries; shift mode setup +2,091 ps at SS;
- slew/func/TT 29.299 ps (at most 60), 0 of 29,053 clock pins over, where
  run 024 read 75.421 ps;
- drop 2.42% on VDD and 2.51% on VSS; 170.2 mW on the workload at TT;
- goals: 25,190 cycles, 87,454 um2, 814 cells added (at most 1,000), 0
  moved, 1,698 nets rerouted (at most 2,200);
- mutants: survivors 15, 21, 23 and 29 over all modules and 96 and 109 in
  control logic, the six that the bench notes list;
- gatesim: every bench run passes from three random starts and from all
  ones on the ECO netlist and on the final netlist.

The run wrote the configuration's first figures into ``runs/signoff.csv``
(commit b3b416f).

Project's checks
----------------

``make eco-checks`` passed: 24 chains of 1,206 to 1,264 flops shift
31,840 bits correctly on the routed netlist; SLVT 31.9% of 175,552 placed
cells; 67.1% utilization; the register file in its fence with its longest
read net 60.7 um; 96.5% of flops behind a clock gate; standard cells
9.1 mW idle against 120.9 mW in the workload (7.5%) over 20,204 idle
cycles. Each check's doctored copy failed as it should.

``make eco-clock-check`` went wrong. It ran the flow's
``clock-check-routed`` rule in a make whose build folder is the ECO's, and
that rule's prerequisite, the stage's database, took the flow's stage
rules into ``build/eco``: synthesis of the frozen RTL over the ECO's
synthesized netlist, then floorplan to ``12_eco``. The run was stopped
before ``13_finish``, so the ECO's finished database stayed as built (DEF
MD5 44dbc329). ``make eco-views-check`` did not run. Commit 8fdeaa7 calls
the clock check's script on ``build/eco`` itself; with it the check ran on
the ECO layout::

    ss     clk insertion              367.6   380.0  pass  (28786 sinks, earliest 251.4)
    ss     clk skew                    73.7    60.0  MISS
    tt     clk skew                    53.5    60.0  pass
    ff     clk skew                    43.2    60.0  pass
    clock-check: 1 misses

The latest sinks were the ECO's new status registers
(``limited_head``, ``limited_tail``, ``limited_tones``) at up to 367.6 ps,
against 337.8 ps for the latest sink of release 1.0. All nine new status
clock gates had joined the net of ``u_status.clockgate$_1``, leaf net
``clknet_leaf_6_clk``, whose BUFx4 the tree had sized for the unit's three
gates: with twelve gates its slew read 68 ps at SS, and the new gates'
outputs came 36 ps after it. Sign-off's clocks check measures slew and the
skew at the ports, not the tree's skew, and passed.

The ECO now gives new gates that would be more than half a leaf net's kept
loads a clock buffer of their own (a BUFx8) on the leaf buffer's input net
(commit 0bbf67d). On this ECO the nine status gates moved to
``eco_clock_buffer_0`` on ``clknet_5_0__f_clk``; the eight new budget gates
stay on their leaf net beside 24 kept loads. The ECO's repair then read
setup -65.6 ps and hold -12.8 ps on extracted wires, added 77 hold buffers
and 45 setup buffers, and ended at setup +7.3 ps and hold +10.0 ps; new
DEF MD5 28b0765d36f01d7205423037c6b0efbd, 653 cells brought in, 163 swept,
the frozen except list unchanged. The clock check on it::

    ss     clk insertion              343.3   380.0  pass  (28786 sinks, earliest 251.4)
    ss     clk skew                    49.4    60.0  pass
    tt     clk skew                    35.3    60.0  pass
    ff     clk skew                    29.2    60.0  pass
    clock-check: 0 misses

A release run (``make signoff RELEASE=1``) from a clean checkout of
b3b416f had been started on the layout of this run; it was stopped after
48 minutes of sign-off, with rebuilt, lock, size, structure, design,
bench, crossings, equiv, frozen, coverage, placement and rtl passed, since
its project's checks would have met the same skew. Run 026 signs off the ECO with the clock
buffer.
