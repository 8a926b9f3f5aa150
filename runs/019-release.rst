019 Release 1.0: closing and release run
========================================

Commit 1d6c580 (RTL of e828591, layout of run 014). ``make signoff
RELEASE=1 SIGNOFF_THREADS=3`` ran from a clean clone of the commit with an
empty build folder, on a new machine of the same kind, from 22:27 UTC.
``RELEASE=1`` adds sign-off's release bars (``--release``, nothing open)
and nothing else, and the run did not pass ``--record``, so it is the
plain closing run with the record compared and the release run in one.
A CI run on a clean clone of ed15a3d (the same files but for the run
records) ran beside it for its first 26 minutes, and then one ``make
checks STAGE=13_finish`` on the CI clone's finished layout for 35
minutes; nothing else ran.

The flow rebuilt the layout from the RTL to the GDS in 6 minutes. The
finished DEF has the same MD5 as those of runs 014, 017 and 018
(97e50c8b9e44577365ac285c811a87b0), so the layout picture of this run is
that of run 014 (the picture that the CI clone drew of the same DEF has
the same MD5 as ``runs/014-route.png``). The whole ``signoff run
signoff/cfr.toml -j 3 --release`` ran from 22:34 to 01:07 UTC (2 h 34
min) and ended SIGNOFF PASS. The project's checks of the routed stage
followed from 01:07 to 01:48 UTC and passed; ``make signoff`` ended with
``passed: signoff checks clock-check-routed views-check`` and ``failed:
none``, 3 h 21 min after it started. Memory in use on the machine stayed at or below about
20 GB of 48 GB in the readings taken.

Sign-off
--------

Each check as the command printed it (seconds from the start of
sign-off), with its notes shortened::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  size         2 of 2 items passed, 50 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 111 s
    PASS  design       14 of 14 items passed, 148 s
    PASS  placement    4 of 4 items passed, 1009 s
    PASS  equiv        6 of 6 items passed, 1040 s
            note: compared only with scan_en = 0
    PASS  lvs          7 of 7 items passed, 1132 s
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  grid         7 of 7 items passed, 1602 s
    PASS  bench        16 of 16 items passed, 1696 s
    PASS  coverage     3 of 3 items passed, 2719 s
    PASS  rtl          7 of 7 items passed, 3065 s
            note: not a full proof: 38 of 88581 compare points rest on 20000 random cycles (u_budget.user[0].u_user.excess[10], ...)
    PASS  power        4 of 4 items passed, 3115 s
            note: activity comes from a run without cell delays, so glitch power is left out
    PASS  crossings    4 of 4 items passed, 3233 s
    PASS  ir           2 of 2 items passed, 4168 s
    PASS  electrical   13 of 13 items passed, 4320 s
    PASS  parasitics   3 of 3 items passed, 4322 s
    PASS  slack        42 of 42 items passed, 4332 s
            note: paths that touch fakeram7_2048x39, fakeram_256x128, fakeregfile_128x64 and 1 more are estimates: the timing views are typical only
    PASS  corners      11 of 11 items passed, 4332 s
            note: one set of RC rules serves the slow and the fast corner
    PASS  macros       19 of 19 items passed, 4836 s
    PASS  exceptions   3 of 3 items passed, 6756 s
    PASS  clocks       16 of 16 items passed, 6758 s
    PASS  constrained  19 of 19 items passed, 6758 s
    PASS  sdc          21 of 21 items passed, 6758 s
    PASS  gatesim      24 of 24 items passed, 7546 s
    PASS  routing      6 of 6 items passed, 8139 s
    PASS  drc          3 of 3 items passed, 9207 s
            note: the deck ran on 185 of the die's 925 windows; --seed draws others
            note: 96200 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 9240 s
            note: survivor 15, 21, 23, 28 (all), 96, 109 (control) (as in the testbench's notes)
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS cfr: 30 passed; not applicable: frozen, antenna, levels, faults

Figures from the run's ``report.json``:

.. list-table::
   :header-rows: 1

   * - figure
     - run 019
   * - setup slack, mode ``func``, SS / TT / FF
     - +20.6 / +109.8 / +153.9 ps
   * - hold slack, modes ``func`` and ``shift``, SS / TT / FF
     - +30.8 / +18.5 / +9.0 ps
   * - setup slack, mode ``shift``, SS
     - +569.9 ps
   * - goals
     - ``bench_symbol_cycles`` 25,190 (at most 26,000); ``die_area_um2``
       87,454 (at most 87,500)
   * - record
     - 16 of 16 items: each of the 14 figures that run 015 recorded in
       ``runs/signoff.csv`` measured again within its tolerance (setup
       +20.646 ps and hold +8.956 ps, as recorded), none unlisted and
       none unmeasured
   * - cells
     - 147,763 synthesized by sign-off's count (at most 252,000), 174,901
       placed, 28,956 registers
   * - die, core, utilization
     - 361.098 by 242.190 um (87,454 um2), core 84,867 um2, 67.0%
   * - wire length, vias, router violations
     - 980,034 um, 1,501,190, 0
   * - static drop
     - VDD 2.42% (16.9 mV), VSS 2.51% (17.6 mV), at most 3% per rail
   * - workload power at TT
     - 170.2 mW, of which memories 88.7 mW
   * - DRC
     - 0 markers judged; 96,200 markers in 15 rules that stock blocks
       break too, on the default draw of 185 windows
   * - coverage
     - lines 99.93%, branches 98.26%
   * - mutants
     - 26 of 30 over all modules, 18 of 20 in control logic
   * - RTL check
     - 38 of 88,581 compare points rest on 64 random runs of 20,000
       cycles, with no difference; the rest proved

Project checks
--------------

From ``make signoff``'s own log, after sign-off (broken inputs' lines
shortened)::

    PASS cfr_scan_tb: 24 chains, 2422 shifts, 29200 bits checked at scan_out
      broken copy: chain 9's scan in tied low, 584 of 1216 bits wrong
    ok   vt_mix: SLVT 32.0% of placed cells (at most 35%)
    MISS vt_mix: SLVT 66.1% of placed cells (broken copy)
    ok   utilization: 67.0% against the start of 63% (+4.0 points)
    MISS utilization: ... 1 outside the core, FILLER_0_1566 first (broken copy)
    ok   fence group: ['coef_rf'] (every register file cell in one group)
    ok   fence region: FENCE 41.9 x 41.9 um, 0 cells outside (all inside one fence)
    ok   u_mac[0] to u_mac[3] beside the register file: nearest cell 0.0 um (within 100 um)
    ok   read nets: longest 60.7 um, 0 over the limit (at most 100 um, routed length)
    MISS fence region: ... 1 cells outside (broken copy)
    ok   clock_gating: 96.5% of flops behind a clock gate (at least 90%)
    MISS clock_gating: 0.0% of flops behind a clock gate (broken copy)
    idle: window 96276 to 13794588 ps, 20204 cycles, same in the RTL and the netlist
    window      sequential  combinational    clock    cells   macros  (mW)
    idle             2.553          0.629    5.823    9.004   25.739
    workload        44.287         37.202   39.315  120.804   73.848
    ok   idle_power: standard cells 7.5% of the workload (at most 15%)
    MISS idle_power: standard cells 100.0% of the workload (broken copy)

    make clock-check-routed
    ss     clk insertion (broken copy)  433.6   380.0  MISS
    ss     clk skew (broken copy)       139.7    60.0  MISS
    ss     clk insertion              337.8   380.0  pass  (28690 sinks, earliest 251.4)
    ss     clk skew                    43.9    60.0  pass
    ss     clk_cfg insertion          322.6   450.0  pass  (282 sinks, earliest 272.6)
    ss     clk_cfg skew                 5.8    60.0  pass
    ff     clk_cfg -> clk skew         22.1    60.0  pass  (848 paths)
    clock-check: 0 misses

    make views-check
    ok   lef pin places: 333 of 333 on their specified edge and layer, with the layout's shape
    ok   liberty SS insertion clk: max_clock_tree_path 319.9 ps, min_clock_tree_path 264.1 ps
    ok   liberty SS arcs: 626 arcs within 3.0 ps of the block's own timing, worst +0.92 ps
    ok   liberty FF insertion clk: max_clock_tree_path 213.6 ps, min_clock_tree_path 174.1 ps
    ok   liberty FF arcs: 626 arcs within 3.0 ps of the block's own timing, worst +0.44 ps
    ok   liberty FF faster outputs: 134 of 134 clock-to-output arcs below SS []
    ok   sdc func: 679 slacks of path groups, clock pairs and ports, 0 differ
    ok   sdc shift: 679 slacks of path groups, clock pairs and ports, 0 differ
    MISS lef pin grid_tvalid: on the east edge, specified west (broken copy)
    MISS liberty FF minimum_period clk: 659.76288 ps, the block's own 390.13 ps (both corners loaded)
    MISS sdc func clocks max clk>clk_cfg: slack 80.717 signed off, 110.716 written (no uncertainty between the clocks)

Every figure equals that of run 014 on the same layout. The idle power is
measured on this layout for the first time (run 017's analysis had not
ended): standard cells take 9.0 mW over 20,204 idle cycles against
120.8 mW in the workload, 7.5%, at TT with clocks propagated and
parasitics extracted; with the memories, 34.7 mW, 17.8% of the workload.

CI
--

``.ci/run`` on a clean clone of ed15a3d with an empty HOME passed in
26 min 11 s (``ci: 11 passed, 0 failed``), beside the sign-off run, and
on a clean clone of 1347657, the commit of this record, in 23 min 57 s
(``ci: 11 passed, 0 failed``), alone.

Timing of the run
-----------------

Run 018, on the same commit at the same thread count on another machine
of the same kind, had passed 25 checks and judged 112 drc windows after
13,200 s, where this run passed every check in 9,240 s. The difference was
not measured; both had a CI run beside them at the start.
