013 Register file power grid and whole sign-off
================================================

Commit 1a0d601 (RTL of e828591). The power grid stage gained a macro grid
over the four FFT delay register files; every later stage was rebuilt from
it with ``make finish gds THREADS=8`` (6 min from the grid to the GDS).
``make signoff SIGNOFF_THREADS=2`` then ran the whole ``signoff run
signoff/cfr.toml -j 2 --record`` on ``13_finish.def`` and ``cfr.gds``, in
modes ``func`` and ``shift`` at SS, TT and FF, followed by the project's
checks of the routed stage. CI (``.ci/run`` on a clean clone of 1a0d601
with an empty HOME) passed beside it in 24 min.

Static drop
-----------

Run 012 missed the 3% drop limit at the four register files (5.08% on VDD,
4.83% on VSS). Sign-off's current map of that run (``ir/VDD.current.csv``)
shows the path into ``u_lane[1].u_core.u_fft.u_delay128``: the register
file is 8.36 um wide, so the core's M5 straps (pitch 5.4 um) cross it once
for each supply, and the M7 straps (pitch 21.6 um) miss the lane 0 copies
altogether. Each macro's 7.5 mA came up through one M5 strap of 0.12 um
with a pair of V5 cuts at each M6 crossing, and before that along the
core's M6 straps (0.288 um) from the nearest M7 strap: 2.6 mA on a 4.8 um
piece of M6 beside ``u_lane[0].u_core.u_fft.u_delay128`` alone costs about
16 mV.

Two layouts were judged with ``signoff run --only ir`` (23 min each):

.. list-table::
   :header-rows: 1

   * - grid over the register files
     - VDD
     - VSS
   * - core grid only (run 012)
     - 5.08%
     - 4.83%
   * - own M5 straps (0.312 um, pitch 1.08 um) tied to the M4 pins and the
       core's M6
     - 5.23%
     - 4.61%
   * - own M7 and M6 straps (pitch 2.16 um) under the M8 mesh, and the M5
       straps above (kept)
     - 2.48%
     - 2.21%

With the M5 straps alone the current moved onto 14 V5 arrays of five cuts
but still ran sideways along M6, so the figure did not move. With M7 and
M6 over each macro it comes straight down from the M8 straps that cross it,
and the register files sit 12.9 mV below the supply at worst (1.8%). The
worst nodes are now standard cells: a clock buffer at (140.9, 18.6) on VDD
and a memory clock buffer at (246.7, 34.6) on VSS.

Flow
----

Synthesis is that of run 012 (147,778 cells). After the ECO the layout
holds 175,216 cells, counted without fill, decap and tap cells. Global
routing ended with 7 gcell edges one track or more over the adjusted
capacity (4 in run 012), all at the north ends of the accumulator macro
``u_macs.u_acc_cur[0]`` and the core edge above it, none short of real
tracks; the detailed router and the ECO's routing left no violation and no
antenna violation. ``make route-check``::

    ok   flow:route_drc: 0 violations
    ok   flow:setup: WNS +3.5 ps, TNS 0.0 ps; worst at ss, u_lane[1].u_core.u_fft.stage[3].u_stage.out_inverse$_SDFFE_PP0P_ to u_lane[1].u_core.u_fft.stage[4].twiddled.u_twiddle.real_rows[14]$_DFFE_PP_
    ok   flow:hold: WNS +10.1 ps, TNS 0.0 ps; worst at ff, u_macs.u_coef_rf.entry[52][14]$_DFFE_PP_ to u_macs.u_coef_rf.entry[48][14]$_DFFE_PP_
    route-check: 0 misses

The flow's setup figure fell from +14.9 ps (run 012) to +3.5 ps, on a path
in lane 1's FFT beside its register files, where the new M6 and M7 straps
take tracks. Sign-off's own slack check on this layout reads +7.6 ps.

.. image:: 013-route.png

Sign-off
--------

Each check as the command printed it (seconds from the start of the run),
with long notes shortened and the mutant survivors' notes folded into one
line::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 44 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 90 s
            note: latches that are listed: 1
            note: constant outputs that are listed: 4
            note: unread inputs that are listed: 12
    PASS  design       14 of 14 items passed, 105 s
    PASS  placement    4 of 4 items passed, 195 s
    PASS  equiv        6 of 6 items passed, 308 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 19 more
    PASS  crossings    4 of 4 items passed, 829 s
            note: declared related, and left to timing where the SDC times them together: clk, clk_cfg
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: listed with a reason, and not verified: other/rst_n
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  lvs          7 of 7 items passed, 970 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_2048x39, fakeram_256x128, fakeregfile_128x64, fakeregfile_64x64
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  grid         7 of 7 items passed, 2301 s
    PASS  coverage     3 of 3 items passed, 3240 s
            note: 22 points in constant functions, or in code that constants switch off, are not counted
    PASS  bench        16 of 16 items passed, 3508 s
    PASS  rtl          7 of 7 items passed, 3529 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 19 more
            note: not a full proof: 27 of 88581 compare points rest on 20000 random cycles (u_budget.user[0].u_user.low_carry[0], u_budget.user[0].u_us...
    PASS  power        4 of 4 items passed, 3863 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: the power of fakeram_256x128, fakeregfile_64x64, fakeregfile_128x64, fakeram7_2048x39 is only what Liberty and power.macro_mw state, ...
    PASS  electrical   13 of 13 items passed, 4184 s
            note: neither Liberty nor the SDC limits fanout
    PASS  parasitics   3 of 3 items passed, 4186 s
    PASS  slack        42 of 42 items passed, 4192 s
            note: paths that touch fakeram7_2048x39, fakeram_256x128, fakeregfile_128x64 and 1 more are estimates: the timing views are typical only
    PASS  corners      11 of 11 items passed, 4192 s
            note: one set of RC rules serves the slow and the fast corner
    PASS  ir           2 of 2 items passed, 5039 s
            note: static, with ideal supplies: VDD at the 117 points of power.sources; VSS at the 117 points of power.sources
    PASS  macros       19 of 19 items passed, 5743 s
    PASS  exceptions   3 of 3 items passed, 6536 s
    PASS  constrained  19 of 19 items passed, 6537 s
            note: timed by set_max_delay alone, with no port budget: rst_cfg_n, rst_n
    PASS  clocks       16 of 16 items passed, 6537 s
    PASS  sdc          21 of 21 items passed, 6537 s
    PASS  routing      6 of 6 items passed, 8941 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  gatesim      24 of 24 items passed, 10021 s
    PASS  drc          3 of 3 items passed, 11993 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_2048x39, fakeram_256x128, fakeregfile_128x64, fakeregfile_64x64
            note: the deck ran on 185 of the die's 925 windows; --seed draws others
            note: 98796 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 12078 s
            note: survivors 15, 21, 23, 28, 96, 109 (as in the testbench's notes)
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_symbol_cycles=25190 synth_cells=1.4776e+05 die_area_um2=87454 core_area_um2=84867 cell_area_um2=28032 wire_length_um=1.024e+06 power_mw=169.46 period_ns=0.67817 setup_slack_ns=0.007595 hold_slack_ns=0.008553 timed_endpoints=1.2783e+05 exceptions=6 excepted_endpoints=16 max_delays_ns=0.6
    SIGNOFF PASS cfr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The verdict is SIGNOFF PASS after 3 h 21 min, with ``signoff/pending``
empty. ``--record`` wrote the run's 14 figures to ``runs/signoff.csv``,
committed with this record; the record check compares later runs with
them. Setup and hold are met in both modes at every corner; the worst
paths in sign-off's own reports (``timing/MODE/CORNER/setup.rpt`` and
``hold.rpt``):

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
     - +7.6
     - +95.6
     - +141.4
     - +22.1
     - +16.5
     - +8.6
   * - ``shift``
     - +541.5
     - +561.7
     - +573.7
     - +22.1
     - +16.5
     - +8.6

The worst setup path is the one the flow reported (lane 1's FFT stage 3
output to the twiddle multiplier of stage 4), 4.1 ps better than the
flow's figure; the worst hold path runs from a MAC accumulator register
into the accumulator memory ``u_macs.u_acc_cur[0]``, whose timing view is
typical only.

What the pass leaves out, as the notes say: the memories are black boxes
taken as their LEF pins in DRC and LVS, and their power and timing come
from abstract views, so the drop and the paths that touch them are
estimates; ASAP7 has no LVS deck, so LVS traced metal and vias to the
cells' pins without extracting devices; the DRC deck ran on 185 of the
die's 925 windows; 27 of 88,581 compare points of the RTL check rest on
20,000 random cycles rather than a proof; equivalence and the RTL check
compare with ``scan_en`` at 0.

Project checks
--------------

``make signoff`` then ran the project's checks of the routed stage and
ended 3 h 53 min after it started (``passed: signoff checks
clock-check-routed``, ``failed: none``). ``make checks STAGE=13_finish``
passed, and each check failed on its broken copy as it must::

    PASS cfr_scan_tb: 24 chains, 2422 shifts, 29200 bits checked at scan_out
    ok   vt_mix: SLVT 22.0% of placed cells (at most 35%)
    MISS vt_mix: SLVT 59.0% of placed cells (at most 35%)            (broken copy)
    ok   utilization: 66.9% against the start of 63% (+3.9 points)
    MISS utilization: ... 1 outside the core, FILLER_0_1558 first     (broken copy)
    ok   read nets: longest 82.8 um, 0 over the limit (at most 100 um, routed length)
    MISS fence region: FENCE 41.9 x 41.9 um, 1 cells outside          (broken copy)
    ok   clock_gating: 96.5% of flops behind a clock gate (at least 90%)
    MISS clock_gating: 0.0% of flops behind a clock gate (at least 90%) (broken copy)
    ok   idle_power: standard cells 7.4% of the workload (at most 15%)
    MISS idle_power: standard cells 100.0% of the workload (at most 15%) (broken copy)

Idle power at TT, 0.70 V, 25 C over 20,205 idle cycles on the routed
netlist with extracted wires: standard cells 8.8 mW (sequential 2.5,
combinational 0.4, clock 5.9) against 119.9 mW in the workload; the
memories add 25.7 mW idle and 73.9 mW in the workload (estimates from
their views). The SLVT share fell from 29.2% (run 012) to 22.0% with the
same settings; this run did not look for the cause.

``make clock-check-routed`` on the extracted routed database::

    corner item                      figure   limit  result
    ss     clk insertion              352.6   380.0  pass  (28690 sinks, earliest 259.6)
    ss     clk skew                    49.1    60.0  pass
    ss     clk_cfg insertion          339.2   450.0  pass  (282 sinks, earliest 278.4)
    ss     clk_cfg skew                17.4    60.0  pass
    ss     clk -> clk_cfg skew         18.9    60.0  pass  (111 paths)
    ss     clk_cfg -> clk skew        -23.8    60.0  pass  (848 paths)
    tt     clk insertion              272.1   380.0  pass
    ff     clk insertion              232.6   380.0  pass
    ff     clk_cfg -> clk skew         32.8    60.0  pass  (848 paths)
    clock-check: 0 misses

Not run or left open: the insertion and skew script has no broken input
of its own (it failed on the real tree of run 008); the placed timing with
ideal clocks that worsened between runs 010 and 011 (-33.7 to -62.5 ps) is
still unexplained, since every layout stage depends on all of the flow's
hooks; the 7 global-route edges over the adjusted capacity were left to
the detailed router, which cleared them.
