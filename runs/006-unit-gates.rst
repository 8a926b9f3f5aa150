006 Placement with the unit gates kept
======================================

Keeping the unit clock gates (run 005) changed the netlist, and the RTL had
moved on too: the flow of run 004 gave -70.2 ps on it, with 74 ends short,
nearly all in the clippers' power rows, whose ``out_data`` operands spent
180 ps in buffer trees before the Booth rows. Placement and repair may now
copy late registers that have slack ahead and share their loads out by
place.

.. list-table::
   :header-rows: 1

   * - setting
     - WNS (ps)
     - TNS (ps)
     - failing endpoints
     - design area (um2)
   * - as run 004
     - -70.2
     - -2,662
     - 74
     - not kept
   * - copies in repair only, same placement
     - -61.4
     - -368
     - 14
     - 55,121
   * - copies in placement and repair (006)
     - -26.8
     - -76.2
     - 3
     - 55,034

No copy is left in the final netlist, so the gain comes from the different
course that the timing-driven placement and the repair took. It is of the
size of the spread between runs seen so far (runs 003 and 004), and the
next RTL change can move it either way. The three ends that miss::

    u_lane[1].u_core.u_clip.divide[7].divisor[2]  ->  ...u_clip.divide[8].quotient[0]    -26.8
    u_seq.g_lane[1].u_feed.p1_value[0]            ->  u_seq.g_lane[1].u_feed.p2_scale[1]  -25.6
    u_lane[0].u_core.u_fft.out_index[8]           ->  u_seq.hold                          -23.8

The first is a step of the clipper's divider, a ripple compare against the
divisor and the next remainder in one cycle. The third runs from lane 0's
engine output at the west to the hold register, which every unit reads.
Synthesis estimated the netlist 84 ps short, with its worst path in the
same divider.

Of the 173,583 standard cells after placement 38.0% are LVT, 47.0% RVT and
15.1% SLVT. The flops are LVT scan flops (28,951), behind 4,862 clock gates.

The placed netlist of this run is proved equal to the RTL (run 005), the
floorplan and scan check passes (81 items; 24 chains of 1,206 or 1,207
flops, one lockup latch), and sign-off's early run passes its constraint
and tap checks. The copy of the check with ``u_grid_mem[0]`` turned R180
fails, as it must::

    MISS orientation u_seq.u_grid_mem[0].u_ram: S (R0 or MY)

CI from a fresh clone (``bash .ci/run``) repeated these figures exactly,
as did a rerun after the flow scripts were tidied, and took 12 min 41 s on
four threads with all five checks passed.

.. image:: 006-unit-gates.png

Not run: clock tree, hold, routing, congestion, drop. The unit clock-gate
enables (``u_cg_coef.u_icg/ENA`` worst) are timed against the tree to come
only by the placer's estimate, which put them 90 to 140 ps short; they are
the first thing to read after clock tree synthesis.
