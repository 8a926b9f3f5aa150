017 Release candidate run (not ended)
=====================================

Commit fb0ed8e (RTL of e828591, testbench of run 016). ``make signoff
RELEASE=1`` ran from a clean clone of the commit with an empty build
folder, on a new machine of the same kind, from 11:54 UTC. It rebuilt the
layout from the RTL to the GDS and the views in 11 minutes, then started
the whole ``signoff run signoff/cfr.toml -j 2 --release`` at 12:05. The
run was meant as the closing run with the record compared and as the
release run of 1.0 in one, since a plain run is the same run without the
release bars.

The run did not end. At 17:10 UTC, 5 h 5 min into sign-off, every check
that had ended had passed (26, with frozen and antenna N/A), and the drc
check had judged 99 of its 185 windows; drc, mutants, goals and record had
not ended. The machine's time for the run ran out before it could end and the run
was stopped, so there is no verdict, no record comparison and no
release. Nothing below is a SIGNOFF PASS.

Flow
----

The rebuild equals the closing layout of run 014: the flow's figures after
the ECO are setup +18.4 ps and hold +10.0 ps, global route 0 overflow, and
the finished DEF of this run and that of a CI run on the same commit,
built beside it from another empty folder, have the same MD5
(97e50c8b9e44577365ac285c811a87b0), as do their LEF views. Sign-off's
rebuilt check found the committed LEF and both Liberty files equal to the
views just built.

Sign-off, as far as it ran
--------------------------

Each check as the command printed it (seconds from the start of sign-off),
notes shortened::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  size         2 of 2 items passed, 77 s
    PASS  structure    7 of 7 items passed, 140 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 164 s
    PASS  placement    4 of 4 items passed, 800 s
    PASS  crossings    4 of 4 items passed, 1017 s
    PASS  lvs          7 of 7 items passed, 1251 s
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  equiv        6 of 6 items passed, 1430 s
            note: compared only with scan_en = 0
    PASS  grid         7 of 7 items passed, 2106 s
    PASS  power        4 of 4 items passed, 4477 s
            note: activity comes from a run without cell delays, so glitch power is left out
    PASS  rtl          7 of 7 items passed, 4688 s
            note: not a full proof: 38 of 88581 compare points rest on 20000 random cycles (u_budget.user[0].u_user.excess[10], ...
    PASS  bench        16 of 16 items passed, 5052 s
    PASS  coverage     3 of 3 items passed, 5192 s
    PASS  ir           2 of 2 items passed, 6680 s
    PASS  electrical   13 of 13 items passed, 7215 s
    PASS  parasitics   3 of 3 items passed, 7220 s
    PASS  slack        42 of 42 items passed, 7230 s
            note: paths that touch fakeram7_2048x39, fakeram_256x128, fakeregfile_128x64 and 1 more are estimates: the timing views are typical only
    PASS  corners      11 of 11 items passed, 7232 s
            note: one set of RC rules serves the slow and the fast corner
    PASS  macros       19 of 19 items passed, 8219 s
    PASS  exceptions   3 of 3 items passed, 12267 s
    PASS  constrained  19 of 19 items passed, 12268 s
    PASS  clocks       16 of 16 items passed, 12268 s
    PASS  sdc          21 of 21 items passed, 12269 s
    PASS  routing      6 of 6 items passed, 15478 s
    PASS  gatesim      24 of 24 items passed, 16195 s

The static drop (sign-off's ``ir/VDD.log`` and ``ir/VSS.log``) is 2.42% on
VDD (16.9 mV worst) and 2.51% on VSS (17.6 mV worst), against 3% per rail.
Run 013 read 2.48% and 2.21% on the layout before the closure changes.
The rtl check rests on random cycles for 38 compare points, against 27 in
run 013.

Why it did not end
------------------

The drc check runs the deck on each window on one thread, in the two
sign-off slots that it shares with the other checks. Until the routing
check ended at 16:23 (its tiles each held about 8 GB and two threads),
37 windows had ended, at 1.6 to 40.4 minutes each and 7.5 at the median
(from each window's command file to its log). Once routing had ended, 62
more windows ended in the next 47 minutes. The windows thus waited mostly
on the routing tiles and the gate-level simulations beside them, and at
the later rate the rest of the check needed about 80 more minutes, past
the time left for it. The whole of run 013 took 3 h 21 min on the same
two threads; this run is on signoff 1.6d, on a new machine, and had a CI
run beside it for 44 minutes, and which of these made it slower was not
measured. The command itself used 14 GB, which with the routing tiles
bounds the thread count on this 48 GB machine. The next whole run should
run alone on the machine, with about six hours free for it.

Project checks
--------------

The project's checks of the routed stage come after sign-off in ``make
signoff``, so this run never reached them. ``make checks STAGE=13_finish``
ran instead in the CI clone, whose finished DEF has the same MD5 as this
run's, and had not ended when the run was stopped (the idle power analysis was still
running; ``make clock-check-routed`` had not started)::

    PASS cfr_scan_tb: 24 chains, 2422 shifts, 29200 bits checked at scan_out
    ok   vt_mix: SLVT 32.0% of placed cells (at most 35%)
    ok   utilization: 67.0% against the start of 63% (+4.0 points)
    ok   fence group: ['coef_rf'] (every register file cell in one group)
    ok   fence region: FENCE 41.9 x 41.9 um, 0 cells outside (all inside one fence)
    ok   read nets: longest 60.7 um, 0 over the limit (at most 100 um, routed length)
    ok   clock_gating: 96.5% of flops behind a clock gate (at least 90%)
    idle: window 96276 to 13794588 ps, 20204 cycles, same in the RTL and the netlist

Each check that ended also failed on its broken input (chain 9's scan in
tied low, SLVT 66.1%, a filler outside the core, a register file flop
outside the fence, no flop behind a gate). The four lane rows beside the
register file passed too (nearest cell 0.0 um).

CI
--

``.ci/run`` on a clean clone of fb0ed8e with an empty HOME passed in
44 min (``ci: 11 passed, 0 failed``), beside the sign-off run.
