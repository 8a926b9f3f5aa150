014 Closure layout: north channel, pin keep-out and pinned threads
====================================================================

Commits 0a32cc6 (floorplan and pins) and 54a7248 (thread count), RTL of
e828591. ``make gds`` rebuilt every stage from synthesis in an empty build
folder in 5 min; a second ``make gds`` into another empty folder ran beside
it. The findings of runs 012 and 013 that this run answers are rows 20 to
26 of the design review's closure findings.

Layout
------

The accumulators ``u_macs.u_acc_cur[0]`` and ``[1]`` and the coefficient
memory now stand 2.16 um below the north core edge, and the north and
south pins keep clear of any memory within 14 um of their edge and of its
pin halo. The die is unchanged at 361.098 by 242.190 um (87,454 um2,
within the 87,500 um2 of the outline goal).

.. list-table::
   :header-rows: 1

   * - figure
     - run 013
     - run 014
   * - global route overflow (gcell edges over the adjusted capacity)
     - 7
     - 0
   * - cells after the ECO, without fill, decap and taps
     - 175,201
     - 174,901
   * - SLVT share of those cells (limit 35%)
     - 22.0%
     - 32.0%
   * - flow setup WNS at SS after the ECO (ps)
     - +3.5
     - +18.4
   * - flow hold WNS at FF after the ECO (ps)
     - +10.1
     - +10.0
   * - detailed router and ECO violations, antenna violations
     - 0, 0
     - 0, 0
   * - global route wire length (um)
     -
     - 1,282,008

``make route-check``::

    ok   flow:route_drc: 0 violations [build/flow/reports/eco_drc.rpt]
    ok   flow:route_drc: 0 antenna violations [build/flow/reports/eco_summary.txt]
    ok   flow:setup: WNS +18.4 ps, TNS 0.0 ps; worst at ss, u_lane[0].u_core.u_fft.stage[7].u_stage.out_inverse$_SDFFE_PP0P_ to u_lane[0].u_core.u_fft.stage[8].twiddled.u_twiddle.imag_rows[54]$_DFFE_PP_
    ok   flow:hold: WNS +10.0 ps, TNS 0.0 ps; worst at ff, u_macs.u_coef_rf.entry[9][6]$_DFFE_PP_ to u_macs.u_coef_rf.entry[13][6]$_DFFE_PP_
    route-check: 0 misses

.. image:: 014-route.png

Global route overflow at the north accumulator
----------------------------------------------

Run 013's layout, rebuilt from commit 1a0d601, again ended global routing
with 7 edges one track over the adjusted capacity, none short of real
tracks, at the north end of ``u_acc_cur[0]`` (gcells at x 140.22 to 140.79
um, y 229.7 to 241.1 um, and x 123.69 to 124.26 um). The macro's top stood
at 239.76 um against the core edge at 240.03 um, so above it only the core
margin and M6 carried horizontal wires, and the register port's pins
(``cfg_*``), spread from 85 to 178.5 um, lay over the macro's whole width.
About 100 nets crossed the macro there and met its own pin escapes at its
east corner.

Three layouts were judged at global route, after its repair:

.. list-table::
   :header-rows: 1

   * - layout
     - overflow (edges)
     - setup WNS after global route repair (ps)
   * - pins kept clear of the flush memories, memories flush
     - 4
     - -47.8
   * - pins as in run 013, memories 2.16 um below the edge
     - 1
     - +15.9
   * - both (this run)
     - 0
     - +8.7

The router's congestion map of the north edge from x 80 to 200 um, run 013
on the left and this run on the right (``make congestion-routed``, which
draws the globally routed stage, and ``scripts/crop_pair.py``): the new
channel over the accumulator and the coefficient memory now carries
wires, and no gcell is over capacity.

.. image:: 014-congestion-north.png

The whole die in this run:

.. image:: 014-congestion.png

Thread count and repeatability
------------------------------

Rebuilds from empty folders, compared DEF by DEF:

.. list-table::
   :header-rows: 1

   * - rebuild
     - result
   * - run 013's commit at 4 and at 8 threads
     - the same DEF at every stage, equal to run 013's own
   * - run 012's commit (d4a5b4c)
     - run 012 again: 176,182 cells, SLVT 29.2%, +14.9 and +10.2 ps,
       4 overflow edges
   * - run 010's and run 011's commits (8422301, 9a0e6d7)
     - placed WNS with ideal clocks -33.7 and -62.5 ps, as in those runs
   * - this run, twice (8 threads)
     - the same DEF at every stage from floorplan to finish, the same
       netlist and the same views; the two GDS files differ only in the
       dates of their structure records

So no figure depends on the thread count or on what ran before. The two
moves come from inputs. Between runs 012 and 013 the register files' own
grid left global placement and the scan stitch unchanged, and placement
repair started from the same 2,401 failing ends at -221.2 ps; it took
another course at its first buffering step (4,136 buffers removed against
4,115), since repair reads the supply rails, and ended with a smaller SLVT
share. Between runs 010 and 011 the only change was the scan stitch rule
that no chain ends on a register file entry, which swapped one chain's
last two flops; repair then started from 2,400 against 2,401 failing ends
and diverged. The flow's thread count is pinned at 8 in the tools
include, so that a make call cannot change it.

The SLVT share of this run is 32.0%, within the 35% limit but nearer to
it than run 013's; it moves with repair as above.

Worst setup paths
-----------------

``make worst-paths``: the 20 worst setup paths at SS on the finished
layout, with the extracted wires and the functional constraints (slack as
the layout tool reads it, without sign-off's derates):

.. list-table::
   :header-rows: 1

   * - class
     - paths
     - slack (ps)
     - cells
     - wire share
   * - lane 0 FFT, register to register
     - 3
     - +18.4 to +23.3
     - 16 to 19
     - 1.7 to 2.0%
   * - lane 0 and lane 1 clipper, register to register
     - 5
     - +21.1 to +25.6
     - 13 to 20
     - 0.4 to 0.9%
   * - symbol start of the scheduler to the budget's prefix shift
     - 6
     - +20.0 to +23.4
     - 14 to 16
     - 0.9 to 1.0%
   * - ``coef_tvalid`` and ``coef_tlast`` ports into the coefficient loader
     - 5
     - +23.8 to +25.1
     - 6 to 10
     - 3.4 to 5.4%
   * - budget user 1, register to register
     - 1
     - +26.8
     - 15
     - 1.2%

No path passes through a memory, and wires take at most 5.4% of a path's
delay (11.3 ps at most). Run 013's worst 20 were of the same kinds (lane
FFT and clipper paths, and the ``cfg_araddr`` and ``coef_tlast`` ports),
with 0.5 to 2% in wires; its worst, lane 1's FFT stage 3 to stage 4 path,
had its cells at x 171 to 189 um and y 38 to 44 um, about 48 um from the
nearest register file (x 236.95 to 245.3 um). The register files' straps
neither take that path's tracks nor push its cells, and the grid stays as
it is: the 11 ps fall between runs 012 and 013 was placement repair's
other course, and this run's layout, with the same grid, has its worst path
at +18.4 ps.

Clock tree check
----------------

``make clock-check-routed`` first runs ``make clock-check-bad``, on a copy
of this layout with ``clk``'s largest leaf buffer moved away from its
sinks and its nets routed again; the check must fail on it::

    moved clkbuf_leaf_10_clk (BUFx8_ASAP7_75t_SL, 17 sinks) by 153.7 um to (236.90, 223.56), its nets now 337.0 um of wire against 18.8 um
    ss     clk insertion              433.6   380.0  MISS  (28690 sinks, earliest 251.4)
    ss     clk skew                   139.7    60.0  MISS

On the layout itself::

    corner item                      figure   limit  result
    ss     clk insertion              337.8   380.0  pass  (28690 sinks, earliest 251.4)
    ss     clk skew                    43.9    60.0  pass
    ss     clk_cfg insertion          322.6   450.0  pass  (282 sinks, earliest 272.6)
    tt     clk insertion              261.9   380.0  pass  (28690 sinks, earliest 196.2)
    ff     clk insertion              221.5   380.0  pass  (28690 sinks, earliest 166.1)
    ff     clk skew                    29.1    60.0  pass
    clock-check: 0 misses

Views
-----

``make views`` built the LEF, the SS and FF Liberty, the netlist, the SPEF
and both modes' SDC from this layout, and ``make views-update`` copied the
LEF and Liberty into ``views/``. ``make views-check`` passed and failed, as
it must, on its three broken copies (a pin on the far edge, the FF view
written with both corners loaded, whose minimum period of 659.8 ps against
the block's own 390.1 ps gave it away, and the functional constraints
without the clock uncertainty). The views built from the second rebuild
are equal to these, file for file.
