026 Release 1.2: whole sign-off of the ECO with its clock buffer
================================================================

``make signoff RECORD=1 SIGNOFF_THREADS=6`` from a clean checkout of
commit 370795c with an empty build folder and the lock beside it.

Build
-----

The flow rebuilt release 1.0's layout from its frozen RTL with the locked
clock-tree script to the finished DEF of run 019 (MD5
97e50c8b9e44577365ac285c811a87b0), and took the ECO to the DEF of the
development build after run 025 (MD5 28b0765d36f01d7205423037c6b0efbd).
From the ECO's reports: 653 cells brought in (650 from the cones, two scan
inverters and the clock buffer that takes the nine new status gates off
``clknet_leaf_6_clk``) and 163 swept, none of the start moved; setup
-65.6 ps and hold -12.8 ps on extracted wires before repair, 77 hold
buffers and 45 setup buffers, then setup +7.3 ps at SS and hold +10.0 ps
at FF; 63 gcell edges over the adjusted capacity, all with free tracks;
no router or antenna violation. The ECO's new flops join chain 10, which
holds 1,302 flops against 1,206 or 1,207 in the others.

Sign-off
--------

``signoff run signoff/cfr_eco2.toml -j 6 --record`` took 1 h 30 min::

    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  lock         2 of 2 items passed, 1 s
    PASS  frozen       6 of 6 items passed, 565 s
            note: placement: frozen.except allows 163 changes
    PASS  equiv        6 of 6 items passed, 574 s
    PASS  slack        42 of 42 items passed, 2608 s
    PASS  rtl          7 of 7 items passed, 3612 s
            note: not a full proof: 43 of 88869 compare points rest on 20000 random cycles (u_budget.user[0].u_user.excess[17], ...)
    PASS  gatesim      24 of 24 items passed, 4353 s
    PASS  clocks       16 of 16 items passed, 4363 s
    PASS  ir           2 of 2 items passed, 4435 s
    PASS  routing      6 of 6 items passed, 5362 s
    PASS  drc          3 of 3 items passed, 5391 s
            note: the deck ran on 185 of the die's 925 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 5426 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cfr-eco2: 30 passed; not applicable: antenna, levels, faults, record

Items from the report:

- setup/func/SS +12.969 ps, ``u_seq.u_sched.symbol_start`` to
  ``u_budget.pref_shift[59]``; hold/func/FF +8.956 ps between two
  coefficient register file entries; setup in mode ``shift`` +2,091 ps at
  SS;
- clock slew 29.299 ps at TT (at most 60), 0 of 29,053 pins over;
- drop 2.42% on VDD and 2.51% on VSS; 170.2 mW on the workload at TT;
- goals: 25,190 cycles, 87,454 um2, 775 cells added (at most 1,000), none
  moved, 1,701 nets rerouted (at most 2,200);
- mutants: survivors 15, 21, 23 and 29 over all modules and 96 and 109 in
  control logic, the six that the bench notes list;
- the record against run 025's: setup +12.969 ps against +12.793, power
  170.237 mW against 170.235, wire 987,411 um against 987,307.

Project's checks
----------------

``make eco-checks`` passed: 24 chains of 1,206 to 1,302 flops shift
33,664 bits correctly on the routed netlist; SLVT 31.9% of 175,513 placed
cells; 67.1% utilization; the register file in its fence with its longest
read net 60.7 um; 96.5% of flops behind a clock gate; standard cells
9.1 mW idle against 120.9 mW in the workload (7.5%) over 20,204 idle
cycles. Each check's doctored copy failed as it should.

``make eco-clock-check``, now on ``build/eco`` itself, failed on its copy
with a moved leaf buffer (``clk`` skew 146.6 ps at SS) and passed on the
layout::

    ss     clk insertion              343.3   380.0  pass  (28786 sinks, earliest 251.4)
    ss     clk skew                    49.4    60.0  pass
    ss     clk_cfg insertion          324.0   450.0  pass  (282 sinks, earliest 273.3)
    tt     clk skew                    35.3    60.0  pass
    ff     clk skew                    29.2    60.0  pass
    ff     clk -> clk_cfg skew        -29.6    60.0  pass  (129 paths)
    clock-check: 0 misses

``make eco-views-check`` passed: the LEF's 333 pins on their edges and
layers, the Liberty views' 626 arcs at each corner within 3.0 ps of the
block's own timing, ``clk`` insertion 264.1 to 331.7 ps in the SS view,
and each doctored copy failing. ``make signoff`` ended with ``passed:
signoff eco-checks eco-clock-check eco-views-check`` and ``failed: none``;
the project's checks took 35 min.

CI passed on a clean clone of commit c18e160 in 25 min (20 of 20 steps),
beside these checks. A first CI start beside the sign-off and a
``--only`` run was stopped when available memory fell to 3 GB (43 GB in
use).
