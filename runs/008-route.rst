008 Clock tree, routing and the first GDS
=========================================

The placed layout was taken through the clock tree, global and detailed
routing, fill and the GDS merge (``make gds``). Synthesis ran again on the
RTL of this commit, and its netlist gave the placement of run 006 again
(-26.8 ps) before the memories moved. The last run of the stages took
9 min 10 s from the macro stage on, on four threads and eight in detailed
routing.

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
   * - macros to placement
     - 3 min 5 s
   * - clock tree, setup and hold repair
     - 4 min 28 s
   * - global route and repair
     - 38 s
   * - detailed route (8 threads)
     - 21 s
   * - fill, extraction, timing and GDS merge
     - 36 s

Clock tree
----------

The first tree hung each memory clock pin on the nearest leaf below its old
net. Several of those leaves drove inferred clock gates, not registers, and
the timer put the memory clocks anywhere from 185 ps (``u_acc_cum[0]``) to
472 ps (``u_delay128`` of lane 1), against 341 to 374 ps at the registers.
Each memory now has a buffer of its own, fed one level above the nearest leaf
that drives registers, with ``BUFx8`` added in front until it arrives with
the registers. In the final tree the memories arrive between 3 and 42 ps
after the mean of the ``clk`` registers.

The builder times the two clocks apart, and ``clk_cfg`` reached its 282
registers 254 ps before ``clk`` reached its own. A chain of 14 ``BUFx2`` at
the ``clk_cfg`` port now brings it within 4 ps of the ``clk`` mean.

The one end that stays short is the enable of ``u_cg_coef``, which comes
from ``coef_tvalid`` and ``coef_tlast`` with an input budget of half the
period while the gate sits at the root. Delaying the gate's clock helps the
enable and lengthens the tree:

.. list-table::
   :header-rows: 1

   * - buffers ahead of ``u_cg_coef``
     - builder's latency (ps)
     - enable slack after repair (ps)
     - clk insertion at SS, late (ps)
     - clk skew at SS (ps)
   * - 4
     - 342 to 378
     - -48.8
     - not measured
     - not measured
   * - 15
     - 401 to 462
     - -48.3
     - 499.9
     - 79.6
   * - 8 (kept)
     - 337 to 366
     - -74.8
     - 414.2
     - 60.9

The first row is from the placement before the memories moved, the other
two from the one after. Eight buffers were kept, as the clock limits are the
specification's and the enable cannot close from the layout alone (see the
end of this record).

Routing
-------

The first detailed route stopped before its first pass::

    [ERROR DRT-0073] No access point for u_macs.u_acc_cur\[1\].u_ram/wd_in[13] (fakeram_256x128). 1719 pins have none

The accumulators, the coefficient memory and the small delay memories stood
on the row grid with their M4 pins between M4 tracks. The macro stage now
moves each memory down onto the tracks (0.042 um for the 256x128 memories,
0.006 um for the 64x64 register files).

The route then ended with 332 violations, nearly all at the pin edge of lane
0's ``u_delay256`` (``fakeregfile_128x64``, R0)::

    Violations left: 181 Metal Spacing on M4, 77 Short on M4, 50 Lef58EolKeepOut on M4, 12 Lef58EolKeepOut on M5, ...
      17 at ( 116.21 2.93 ) - ( 116.31 4.25 ): pins or wires hemmed in by obstructions or supply wires

The wires reached the pins but ended against the memory's own VDD and VSS
shapes, which start 0.024 um past its signal pins. Lane 1's copy (MY) and
the ``u_delay128`` above it, whose supply shapes start further in, routed
clean, and neither ``-spread_off_track`` nor vias kept inside the pins
changed the count. With the memory one site (0.054 um) or two sites west of
the column edge, the route left only 2 violations, M4 spacing between the
back-to-back grid memories 1 and 2 (and 3 and 4), which the floorplan had
put 0.028 um apart. Those pairs now stand one site further apart, and the
route ends with no violation. The cause at the column edge is not
understood beyond this.

Each of these moves sent placement on a slightly different course. The
final one met setup with ideal clocks (+3.1 ps, no failing end, against
-26.8 ps in run 006).

Global routing after the tree left 3 gcell edges over the adjusted capacity
on M2 and M4 with 15% held back there, and 2 with 10%, all with free tracks.
The final route has 1,306,860 um of wire and one edge on M6 over the
adjusted capacity by one track, with free tracks, so no edge is over its real
track count. The technology LEF has no antenna rules, and the antenna check
found 0 violations after global and after detailed routing.

Results
-------

All figures at SS for setup and FF for hold, with the flow's SDC
(``scan_en`` free).

.. list-table::
   :header-rows: 1

   * - step
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - hold TNS (ps)
     - design area (um2)
   * - placement, ideal clocks
     - +3.1
     - 0
     - -11.9
     - -3,207.0
     - 55,021
   * - tree built, SDC read again
     - -306.6
     - -16,282.8
     - -53.6
     - -28,515.3
     -
   * - after setup and hold repair (6,681 hold buffers)
     - -86.2
     - -86.2
     - +5.2
     - 0
     - 56,368
   * - global route
     - -85.4
     - -164.0
     - -29.4
     - -627.1
     -
   * - after repair on routed wires (3,835 hold buffers)
     - -94.6
     - -94.6
     - -8.7
     - -12.9
     - 57,259
   * - detailed route, extracted
     - -65.1
     - -65.1
     - -4.6
     - -8.1
     - 57,259

The routed layout has 991,192 um of signal wire and 1,515,641 vias and no
router violation. The one setup end is the ``u_cg_coef`` enable. The hold
misses at FF are coefficient inputs into ``u_coef.assemble`` (worst
``coef_tdata[20]``, -4.6 ps) and one register into ``u_acc_cum[0]``
(-2.3 ps); the hold repair on routed wires stopped short of them. The GDS
holds 312 cells with no error, and the four memory masters are empty cells,
because the kit ships no layout for them.

The clock check on the extracted layout (``make clock-check-routed``):

.. list-table::
   :header-rows: 1

   * - corner
     - clk insertion (ps)
     - clk skew (ps)
     - clk_cfg insertion (ps)
     - clk_cfg skew (ps)
     - clk to clk_cfg (ps)
     - clk_cfg to clk (ps)
   * - SS
     - 401.6 (miss)
     - 66.0 (miss)
     - 392.8
     - 12.5
     - 38.8
     - -40.6
   * - TT
     - 298.8
     - 42.8
     - 285.3
     - 10.6
     - 19.0
     - -18.9
   * - FF
     - 244.5
     - 36.8
     - 223.5
     - 10.3
     - 10.1
     - 10.2

Insertion is the latest derated arrival of the rising edge at a register or
memory clock pin, skew the spread of those arrivals, and the last two
columns the largest clock skew on the 111 and 874 paths found between the
two clocks. After the tree, with estimated wires (``make clock-check``), SS
gave 422.9 ps of insertion and 56.5 ps of skew. The same check with a skew
limit of 1 ps (``--skew 1 --corners tt``) fails, as it must::

    tt     clk skew                    48.6     1.0  MISS
    clock-check: 2 misses

.. image:: 008-route.png

Open: the ``u_cg_coef`` enable (-65.1 ps), SS insertion and skew of
``clk``, and the hold ends at FF. Detailed routing was started with the
enable 95 ps short, because it is the only failing end and no layout step
closes it: its input budget of half the period is counted from the mean
register arrival, and the gate it feeds closes an insertion delay earlier.
Registering ``coef_tvalid`` and ``coef_tlast`` ahead of the gate's enable,
or a smaller input budget for them, would remove the miss.

The routed netlist before fill (``make equivalence-routed``) is proved equal
to the RTL in 1 min 21 s, under the same assumptions as the placed one
(run 005). The checker reports 11,330 instances of the routed netlist as
dropped, which was not looked into further.

Sign-off's slack check was run once on the finished DEF (a copy of the
sign-off configuration outside the repository that names it, ``--only
slack,clocks``, four cores). Slack failed, with its own extraction::

    fail setup/func/SS: -0.055654 ns (at least 0), coef_tvalid to u_cg_coef.u_icg/ENA; 1 of 63784 endpoints miss
    fail hold/func/SS: -0.015448 ns (at least 0), coef_tdata[20] to u_coef.assemble[20]$_DFFE_PP_/D; 15 of 63784 endpoints miss
    fail hold/func/TT: -0.005865 ns (at least 0), coef_tdata[20] to u_coef.assemble[20]$_DFFE_PP_/D; 11 of 63784 endpoints miss
    fail hold/func/FF: -0.008395 ns (at least 0), u_budget.user[3].u_user.cumulative_new[7]$_DFFE_PP_/QN to u_budget.u_acc_cum[1].u_ram/wd_in[103]; 9 of 63784 endpoints miss

The shift mode shows the same hold ends. Hold at SS, which the flow does not
repair, is the worst, so the flow's hold repair should take SS in as well.
The clocks check was stopped by a time limit of 25 minutes before it
ended. Not run: KLayout's DRC deck and LVS. The floorplan and scan check
(``make check``) passes all 81 items on the final placement, and its copy
with a memory turned fails as before.
