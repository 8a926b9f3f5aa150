008 Clock tree, routing and the first GDS
=========================================

The placed layout was taken through the clock tree, global and detailed
routing, fill and the GDS merge (``make gds``). Synthesis ran again on the
RTL of this commit, and its netlist gave the placement of run 006 again
(-26.8 ps) before the memories moved. All stages ran in 7 min 50 s from the
floorplan, on four threads and eight in detailed routing.

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
   * - floorplan to placement
     - about 3 min
   * - clock tree, setup and hold repair
     - 2 min 57 s
   * - global route and repair
     - 48 s
   * - detailed route (8 threads)
     - 28 s
   * - fill, extraction, timing and GDS merge
     - 43 s

Clock tree
----------

The first tree hung each memory clock pin on the nearest leaf below its old
net. Several of those leaves drove inferred clock gates, not registers, and
the timer put the memory clocks anywhere from 185 ps (``u_acc_cum[0]``) to
472 ps (``u_delay128`` of lane 1), against 341 to 374 ps at the registers.
Each memory now has a buffer of its own, fed one level above the nearest leaf
that drives registers, with ``BUFx8`` added in front until it arrives with
the registers. In the final tree the memories sit between 49 ps late
(``u_delay256`` of lane 0) and 8 ps early.

The builder times the two clocks apart, and ``clk_cfg`` reached its 282
registers 233 ps before ``clk`` reached its own. A chain of 13 ``BUFx2`` at
the ``clk_cfg`` port now brings it within 7 ps of the ``clk`` mean.

The one end that stays short is the enable of ``u_cg_coef``, which comes
from ``coef_tvalid`` with an input budget of half the period while the gate
sits at the root. Delaying the gate's clock helps the enable and lengthens
the tree:

.. list-table::
   :header-rows: 1

   * - buffers ahead of ``u_cg_coef``
     - builder's latency (ps)
     - enable slack after repair (ps)
     - clk insertion at SS, late (ps)
     - clk skew at SS (ps)
   * - 4 (before the memories moved)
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

Eight buffers were kept, as the clock limits are the specification's and the
enable cannot close from the layout alone (see the end of this record).

Routing
-------

The first detailed route stopped before its first pass::

    [ERROR DRT-0073] No access point for u_macs.u_acc_cur\[1\].u_ram/wd_in[13] (fakeram_256x128). 1719 pins have none

The accumulators, the coefficient memory and the small delay memories stood
on the row grid with their M4 pins between M4 tracks. The macro stage now
moves each memory down onto the tracks (0.042 um for the 256x128 memories,
0.006 um for the 64x64 register files). That change also moved placement to
a slightly different course, which met setup with ideal clocks for the first
time (+0.6 ps, 0 failing ends, against -26.8 ps in run 006).

Global routing after the tree left 3 gcell edges over the adjusted capacity
on M2 and M4 with 15% held back there, and 2 with 10%, all with free tracks.
The final route, after the memories moved, has 1,297,464 um of wire and one
edge on M6 over the adjusted capacity by one track, again with free tracks,
so no edge is over its real track count. The technology LEF has no antenna rules, and the
antenna check found 0 violations after global and after detailed routing.

The router ended with 332 violations, all but a handful at the pin edge of
lane 0's ``u_delay256`` (``fakeregfile_128x64``, R0, x = 116.2 um)::

    Violations left: 181 Metal Spacing on M4, 77 Short on M4, 50 Lef58EolKeepOut on M4, 12 Lef58EolKeepOut on M5,
      4 Lef58SpacingEndOfLine on M5, 4 Short on M5, 2 Cut Spacing on V5, 2 Metal Spacing on M5.
      29 at ( 116.21 12.95 ) - ( 116.31 14.23 ): more nets than tracks
      17 at ( 116.21 2.93 ) - ( 116.31 4.25 ): pins or wires hemmed in by obstructions or supply wires

The wires reach the pins but end against the memory's own VDD and VSS
shapes beyond them. Lane 1's copy (MY) and both ``u_delay128`` in the same
column route clean, and the cause is not found yet.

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
     - +0.6
     - 0
     - -12.9
     - -3,043.6
     - 54,932
   * - tree built, SDC read again
     - -218.0
     - -8,719.4
     - -53.4
     - -25,922.8
     -
   * - after setup and hold repair (6,462 hold buffers)
     - -74.8
     - -74.8
     - +5.2
     - 0
     - 56,232
   * - global route
     - -76.5
     - -236.6
     - -19.3
     - -771.7
     -
   * - after repair on routed wires (4,878 hold buffers)
     - -78.2
     - -78.2
     - +2.1
     - 0
     - 57,010
   * - detailed route, extracted
     - -42.5
     - -42.5
     - -1.3
     - -1.4
     - 57,010

The routed layout has 983,162 um of signal wire and 1,508,609 vias. Two
input ports miss hold at FF after extraction, ``coef_tdata[2]`` to
``u_coef.write_data[74]`` by 1.3 ps and one more by 0.1 ps. The GDS holds
302 cells with no error, and the four memory masters are empty cells,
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
     - 389.7 (miss)
     - 68.1 (miss)
     - 373.6
     - 5.6
     - 32.9
     - -44.2
   * - TT
     - 289.3
     - 48.2
     - 271.4
     - 5.2
     - 21.3
     - -23.0
   * - FF
     - 234.0
     - 38.1
     - 211.6
     - 5.0
     - 13.3
     - 23.2

Insertion is the latest derated arrival of the rising edge at a register or
memory clock pin, skew the spread of those arrivals, and the last two
columns the largest clock skew on the 111 and 874 paths found between the
two clocks. The same check with a skew limit of 1 ps (``--skew 1 --corners
tt``) fails, as it must::

    tt     clk skew                    48.4     1.0  MISS
    clock-check: 2 misses

.. image:: 008-route.png

Open: the ``u_cg_coef`` enable (-42.5 ps), SS insertion and skew of
``clk``, the 332 router violations, and two hold ends at FF. Detailed routing
was started with the enable 78 ps short, because it is the only failing end
and no layout step closes it: its input budget of half the period is counted
from the mean register arrival, and the gate it feeds closes an insertion
delay earlier. Registering ``coef_tvalid`` ahead of the gate's enable, or a
smaller input budget for it, would remove the miss. Not run: the sign-off
command on the routed layout, KLayout's DRC deck, LVS, equivalence of the
routed netlist and a rerun of the floorplan check on the moved memories.
