012 Whole sign-off of the routed layout
=======================================

Commit 4bf93f8 (RTL of e828591, flow as in run 011), on a newly set-up
machine with an empty ``build/``. ``make finish gds THREADS=8`` built the
layout from synthesis to GDS in 10 min; ``make signoff
SIGNOFF_THREADS=2`` then ran the whole ``signoff run signoff/cfr.toml -j
2`` on ``13_finish.def`` and ``cfr.gds``, in modes ``func`` and ``shift``
at SS, TT and FF. The memory in use stayed under 25 GB. The project's own
checks of the routed stage ran beside it (``make checks STAGE=13_finish``,
``make clock-check-routed``, ``make check``, ``make route-check``).

Flow
----

Synthesis gave 147,778 cells (28,956 registers), 176,182 after the ECO
(fill and taps left out). The flow's timing at each step is that of run
011: +14.9 ps setup and +10.2 ps hold after the ECO on extracted wires.
Global routing ended with 4 gcell edges one track over the adjusted
capacity, each with free tracks left; the detailed router and the ECO's
routing left no violation and no antenna violation. ``make route-check``::

    ok   flow:setup: WNS +14.9 ps, TNS 0.0 ps; worst at ss, u_lane[0].u_core.u_fft.out_data[27]$_DFFE_PP_ to u_lane[0].u_core.u_clip.power_rows[11]$_DFFE_PP_
    ok   flow:hold: WNS +10.2 ps, TNS 0.0 ps; worst at ff, u_macs.u_coef_rf.entry[22][8]$_DFFE_PP_ to u_macs.u_coef_rf.entry[86][7]$_DFFE_PP_
    route-check: 0 misses

.. image:: 012-route.png

Sign-off
--------

Each check as the command printed it (seconds from the start of the run),
with its failing items and notes shortened::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 47 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 91 s
    PASS  design       14 of 14 items passed, 96 s
    PASS  placement    4 of 4 items passed, 512 s
    PASS  equiv        6 of 6 items passed, 534 s
    PASS  grid         7 of 7 items passed, 820 s
    PASS  crossings    4 of 4 items passed, 1295 s
    PASS  bench        16 of 16 items passed, 3048 s
    FAIL  lvs          7 of 8 items passed, 3179 s
            fail pending/*: nothing fails under the pending row cfr:lvs: remove the row
    PASS  rtl          7 of 7 items passed, 3750 s
            note: not a full proof: 30 of 88581 compare points rest on 20000 random cycles
    PASS  electrical   13 of 13 items passed, 4229 s
    PASS  parasitics   3 of 3 items passed, 4231 s
    FAIL  slack        42 of 43 items passed, 4238 s
            fail pending/*: nothing fails under the pending row cfr:slack: remove the row
            note: paths that touch fakeram7_2048x39, fakeram_256x128, fakeregfile_128x64 and 1 more are estimates: the timing views are typical only
    PASS  corners      11 of 11 items passed, 4238 s
    PASS  power        4 of 4 items passed, 4561 s
    PASS  coverage     3 of 3 items passed, 4593 s
    PASS  macros       19 of 19 items passed, 4969 s
    FAIL  ir           0 of 2 items passed, 5180 s
            fail drop/VDD: 5.0814 % (at most 3), 35.6 mV at u_lane[1].u_core.u_fft.u_delay128.u_ram (241.132, 49.824)
            fail drop/VSS: 4.834 % (at most 3), 33.8 mV at u_lane[0].u_core.u_fft.u_delay128.u_ram (119.956, 49.824)
    PASS  exceptions   3 of 3 items passed, 6760 s
    PASS  constrained  19 of 19 items passed, 6761 s
    FAIL  clocks       16 of 17 items passed, 6761 s
            fail pending/*: nothing fails under the pending row cfr:clocks: remove the row
    PASS  sdc          21 of 21 items passed, 6761 s
    FAIL  routing      6 of 7 items passed, 8989 s
            fail pending/*: nothing fails under the pending row cfr:routing: remove the row

    PASS  gatesim      24 of 24 items passed, 10200 s
    FAIL  drc          3 of 4 items passed, 12238 s
            fail pending/*: nothing fails under the pending row cfr:drc: remove the row
            note: the deck ran on 185 of the die's 925 windows; --seed draws others
            note: 92189 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 12288 s
            note: survivor 15, 21, 23, 28, 96, 109 (as in the testbench's notes)
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for cfr: run once with --record, and commit it
    figures: bench_symbol_cycles=25190 synth_cells=1.4776e+05 die_area_um2=87454 core_area_um2=84867 cell_area_um2=28330 wire_length_um=1.0228e+06 power_mw=171.32 period_ns=0.67817 setup_slack_ns=0.010787 hold_slack_ns=0.008834 timed_endpoints=1.2783e+05 exceptions=6 excepted_endpoints=16 max_delays_ns=0.6
    SIGNOFF FAIL cfr (not signed off): 22 passed; failed: routing, ir, drc, lvs, slack, clocks, record; not applicable: frozen, antenna, rebuilt, levels, faults

The verdict is SIGNOFF FAIL after 3 h 25 min. ``make signoff`` then ran
the project's checks of the routed stage again and ended, 3 h 40 min after
it started::

    checks of 13_finish: scan shift, Vt mix, utilization, register file, clock gating and idle power all passed
    clock-check: 0 misses
    passed: checks clock-check-routed
    failed: signoff

The record check fails because the run was made without ``--record``;
``make signoff`` now passes it, and the row stands in ``signoff/pending``
until a whole run has written ``runs/signoff.csv``.

Five of the seven failing checks fail only on open items that no longer fail:
the rows for LVS, slack, clocks, routing and DRC were written before this
run and have gone from ``signoff/pending``. The DRC deck found no marker
in a rule beyond those that stock blocks break, on the fifth of the die
that it checks. Setup and hold are met in both
modes at every corner; the worst paths in sign-off's own reports
(``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``):

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS (ps)
     - setup TT (ps)
     - setup FF (ps)
     - hold SS (ps)
     - hold TT (ps)
     - hold FF (ps)
   * - ``func``
     - +10.8
     - +105.5
     - +145.8
     - +29.1
     - +17.0
     - +8.8
   * - ``shift``
     - +547.5
     - +564.7
     - +575.7
     - +29.1
     - +17.0
     - +8.8

The worst setup path is the one the flow reported (FFT output register to
the clipper's power rows), 4.1 ps below the flow's figure; the worst hold
path is inside the register file, 1.4 ps below the flow's.

Static drop
-----------

The one real miss is the static drop. Of 1,059,072 supply terminals on
VDD, only the four FFT delay register files (``u_delay128`` and
``u_delay256`` of each lane, 8.4 um wide, ``fakeregfile`` views with M4
power fingers 0.096 um wide) lie below 97% of the supply; the worst
standard cell is at 97.1%. The memories' current comes from their
abstract views, so the figure is an estimate. A trial layout with M5
straps of their own over the four register files, five times as dense and
2.6 times as wide as the core's, routed clean and met timing in the flow
(+4.7 ps after the ECO), but sign-off's drop check on it
(``--only ir``) gave 5.11% on VDD and 4.61% on VSS: the straps above the
memories are not what limits the drop. That trial was not kept.

Sign-off's power check gives each ``u_delay128`` register file 5.26 mW
(its view's internal power, an estimate), 7.5 mA at 0.70 V. Its terminal
reads 22.7 mV below the median of the 7,876 cells within 12 um and 16 um of
its centre, which is about 3 ohm between the grid and the point where the
analysis feeds the memory; the worst terminal lies at the memory's centre
on both nets. If the analysis draws a memory's whole current at one point,
the miss belongs to the analysis; if it spreads it over the M4 pin
fingers, the grid over the memories needs more cuts to M4. Which of the
two holds is not settled, and the drop stands open in
``signoff/pending``.

Project checks
--------------

``make checks STAGE=13_finish`` passed, and each check failed on its
broken copy as it must::

    PASS cfr_scan_tb: 24 chains, 2422 shifts, 29200 bits checked at scan_out
    chain 9: 1207 flops, 584 of 1216 bits wrong                   (broken copy)
    ok   vt_mix: SLVT 29.2% of placed cells (at most 35%)
    MISS vt_mix: SLVT 62.7% of placed cells (at most 35%)           (broken copy)
    ok   utilization: 67.2% against the start of 63% (+4.2 points)
    ok   read nets: longest 80.4 um, 0 over the limit (at most 100 um, routed length)
    MISS fence region: FENCE 41.9 x 41.9 um, 1 cells outside        (broken copy)
    ok   clock_gating: 96.5% of flops behind a clock gate (at least 90%)
    ok   idle_power: standard cells 7.4% of the workload (at most 15%)

Idle power at TT, 0.70 V, 25 C over 20,205 idle cycles on the routed
netlist with extracted wires: standard cells 9.0 mW (sequential 2.6,
combinational 0.6, clock 5.9) against 122.6 mW in the first workload
symbol; the memories add 25.7 mW idle and 73.9 mW in the workload
(estimates from their views).

``make clock-check-routed`` on the extracted routed database::

    corner item                      figure   limit  result
    ss     clk insertion              352.0   380.0  pass  (28690 sinks, earliest 259.3)
    ss     clk skew                    50.8    60.0  pass
    ss     clk_cfg insertion          355.7   450.0  pass  (282 sinks, earliest 294.1)
    ss     clk_cfg skew                14.1    60.0  pass
    ss     clk -> clk_cfg skew         31.5    60.0  pass  (111 paths)
    ss     clk_cfg -> clk skew        -40.1    60.0  pass  (848 paths)
    tt     clk insertion              279.1   380.0  pass
    ff     clk insertion              241.1   380.0  pass
    clock-check: 0 misses

``make check`` (floorplan and scan targets on the placed layout) passed
and failed on its turned memory as it must.

Not run: the insertion and skew script has no broken input of its own; it
was seen to fail on the real tree of run 008 (401.6 ps against 380).

CI
--

``.ci/run`` on a clean clone of commit 87c7c02, with an empty home folder,
ran ``make ci`` through detailed routing and the ECO stage and passed in
31 min (1,860 s): the model tests, the reset check, sign-off's lock,
design, bench, coverage and mutant checks (six survivors, as listed in the
testbench's notes), the flow to ``12_eco``, ``route-check`` (+14.9 ps setup,
+10.2 ps hold, no router violation) and its three broken copies, sign-off's
``--early`` checks on ``12_eco.def``, the equivalence proof of
``12_eco.v`` against the RTL (equivalent, with ``scan_en`` at 0), and the
floorplan and scan check.
