009 The project's own checks on the placed and routed layouts
=============================================================

The placed and the routed layout of run 008 (flow of commit 2764bb3,
``8_place`` and ``12_finish``) were put through the checks that sign-off
does not make, with ``make checks`` and ``make checks STAGE=12_finish``.
Each check reads a copy of the stage that it takes when the stage changes,
so a flow run in the meantime cannot mix two layouts into one set of
figures. The placed run took 18 min 33 s and the routed one 29 min 27 s on
four threads, most of it in the gate-level run of the workload symbol.

.. list-table::
   :header-rows: 1

   * - check
     - target
     - placed
     - routed
   * - scan shift on the netlist
     - every chain shifts
     - 24 of 24 chains
     - 24 of 24 chains
   * - Vt mix
     - SLVT at most 35% of cells
     - 16.9%
     - 39.6% (miss)
   * - utilization
     - 63% at the floorplan
     - 64.6%
     - 67.2%
   * - register file
     - one fenced region beside the MAC lanes, read nets at most 100 um
     - longest read net 59.6 um (half-perimeter)
     - longest read net 109.4 um routed (miss)
   * - clock gating
     - 90% of flops behind a gate
     - 96.5%
     - 96.5%
   * - idle power
     - 15% of the workload's, standard cells
     - 5.0%
     - 7.2%

Scan shift
----------

The bench (``tests/scan``) runs the stage's netlist with the kit's cell
models and the project's memory models in the four-state simulator. Both
clocks run at 5 ns in phase, both resets are released with ``scan_en`` low
and 8 cycles are left for the synchronizers, and then a pseudo-random bit
goes into every chain at each of 2,422 shifts, twice the longest chain
and 8 more. Each ``scan_out`` is compared from the shift at which the
first bit can reach it, 29,201 bits in all, and a chain passes when every
bit arrives after exactly its flop count. The lockup latch of chain 23
adds no cycle. The expected inversion of each chain is worked out from the
chain list (one for each flop, as each drives its chain from ``QN``, and one
for each end inverter), and no chain inverts end to end, as the flow
intends. A run takes about 5 s.

The cell models are written at run time from the kit's RVT models, once for
each threshold flavour, with 10 ps on every flop and latch output. A
zero-delay run races where a flop behind a clock gate or a clock buffer
sees the edge in a later delta cycle than the flop that feeds it. The placed
netlist shifted the same without the delay, which is kept for the routed
tree and for the power runs below.

A copy of the netlist with the scan input of chain 9's first flop tied low
fails, as it must::

    chain 9: scan_out 0 after shift 1205, expected 1 (bit 0 of scan_in)
    chain 9: 1206 flops, 585 of 1217 bits wrong

The bench was not run in Verilator. Verilating the placed netlist took 14
minutes, and the compiler had not finished three of its C++ files after an
hour each, so the run was stopped.

Layout figures
--------------

.. list-table::
   :header-rows: 1

   * - figure
     - placed
     - routed
   * - LVT cells
     - 64,993 (40.1%)
     - 52,947 (30.5%)
   * - RVT cells
     - 69,670 (43.0%)
     - 51,989 (29.9%)
   * - SLVT cells
     - 27,381 (16.9%)
     - 68,854 (39.6%)
   * - standard cells (fill, taps and macros aside)
     - 162,044
     - 173,790
   * - cell area (um2)
     - 26,316
     - 28,554
   * - taps and macros (um2)
     - 330 and 28,374
     - 330 and 28,374
   * - utilization of the 357.48 by 238.41 um core
     - 64.6%
     - 67.2%

Cell counts leave fill, decaps, taps and macros out by their LEF class. Run
006 gave 15.1% SLVT with the taps counted as RVT cells. The repair after the
clock tree leaves the routed layout 4.6 points over the SLVT limit. Among
its SLVT cells are 8,065 ``XOR2x1``, 5,595 ``MAJx2`` and 2,650 ``ICGx3``,
the last against the plan's LVT clock tree. The core is taken as the rows'
extent with the macros inside it, since rows are cut around the macros, and
fill is left out of the routed figure. The plan sets the start of 63% and no
ceiling for later stages, so the utilization check misses only on a figure
below the start, an unplaced cell or a cell off the core.

Register file
-------------

All 2,917 cells of ``u_macs.u_coef_rf`` (2,914 after routing) stand in the
fence region ``coef_rf``, 41.9 um square, which also holds 21 buffers that
repair added on its nets (543 after the clock tree and hold repair). Cells
of each of the four MAC lanes touch the fence. The 3,360 read nets are the
nets on the paths from the 2,304 storage flops to the 96 operand registers
``u_mac[N].coef_q``. Placed, their half-perimeters have a median of 6.6 um
and a longest of 59.6 um. Routed, the median is 7.1 um and one net is over
the limit::

    info    109.4 um  u_macs._2237_
    info     52.3 um  u_macs.u_mac[3]._0473_
    MISS read nets: longest 109.4 um, 1 over the limit (at most 100 um, routed length)

``u_macs._2237_`` is the output of ``entry[15][3]``, the last flop of scan
chain 16, so it carries the chain's way to ``scan_out[16]`` at the south
edge as well as the read. The repair after the clock tree put a buffer on
that branch 54 um east of the fence (``rebuffer63400``), and 53 um of M6
reach it. The read itself is short.

Clock gating
------------

Of 28,955 flops, 28,847 sit behind a clock gate and 27,934 (96.5%) behind
one whose enable can fall. The other 1,021 are the 913 flops of ``u_seq``
behind ``u_cg_seq`` alone, whose enable is tied high, 77 of ``u_status``
and 23 of ``u_csr`` on the clock ports, and the eight aligned reset flops.
The figure counts only gates with a live enable. The routed netlist gives
the same counts.

Idle power
----------

The windows are found by a monitor that runs beside the unchanged bench
and watches its port signals. The idle window runs from the last register
write after enable to the first coefficient beat, 20,205 cycles in which
only the bench's ``STATUS`` reads move. The workload window is the first
symbol from its first grid beat to its last output beat, 25,189 cycles.
An RTL run gives the window's times, and the netlist then runs with the
simulator writing activity from the window's start and stopping at its end,
where the monitor must report the same window. Each net's activity goes to
every pin on it, and the power analysis reads the stage at TT (0.70 V,
25 C) with the flow's SDC. Parasitics are estimated from the placement for
the placed stage and extracted from the wires for the routed one, whose
clocks are propagated. 99.95% of the pins have activity from the run.

.. list-table::
   :header-rows: 1

   * - stage and window
     - sequential (mW)
     - combinational (mW)
     - clock (mW)
     - standard cells (mW)
     - macros (mW)
   * - placed, idle
     - 2.522
     - 0.340
     - 1.901
     - 4.763
     - 25.739
   * - placed, workload
     - 43.584
     - 33.207
     - 18.978
     - 95.769
     - 73.864
   * - routed, idle
     - 2.551
     - 0.849
     - 5.328
     - 8.729
     - 25.739
   * - routed, workload
     - 44.816
     - 38.448
     - 38.343
     - 121.607
     - 73.856

Idle standard-cell power is 5.0% of the workload's on the placed layout and
7.2% on the routed one, where the clock tree adds 3.4 mW in the idle window
and 19.4 mW in the workload's. The memories draw 25.7 mW in the idle window,
because their clock pins hang on the register tree ungated and the views
charge internal power at every clock edge. With them the idle figure would
be 18.0% of the workload placed and 17.6% routed.

A full gate-level run of the workload test takes 33 minutes on one thread
(78,391 cycles, seen to pass once on the placed netlist of an earlier flow
run), against 61 s for the idle test. The simulator used one thread even
when given four. The check therefore stops the workload run at the end of
the first symbol, which is the window it needs, and the bench's closing
verdict is not reached there. The monitor and the bench print nothing else
up to that point.

Failure runs
------------

Every check runs again on a broken copy of its input, in the same make
target, and must miss there. All six did on the placed stage. On the routed
one the Vt mix and register file targets stop at their own miss, so their
broken copies were not run there, and the other four missed as they must.

.. list-table::
   :header-rows: 1

   * - check
     - broken copy
     - result (placed)
   * - scan shift
     - chain 9's first scan input tied low
     - chain 9 wrong in 585 of 1,217 bits
   * - Vt mix
     - every RVT cell made SLVT
     - SLVT 59.9%
   * - utilization
     - the first placed cell moved to the die's origin
     - one cell outside the core
   * - register file
     - ``entry[0][0]`` moved to the die's corner
     - two read nets over 100 um, longest 289.5 um
   * - clock gating
     - every gate's enable tied high
     - 0.0% gated
   * - idle power
     - the workload's report given as the idle one
     - 100.0%

Not run: the scan bench in Verilator, shift at the tester's timing with
the routed parasitics (the bench uses no delays), and the power of the
routed layout with a SPEF from sign-off's extraction.
