004 Repair past the far ends
============================

In run 003 the repair ended with the note that a few ends lay far behind
the others and that the target looked out of reach. Those ends are the
enables of the unit clock gates, which the placer times against the clock
tree still to be built (``u_cg_coef.u_icg/ENA`` at -90 to -143 ps). With
the repair told to go on closing the ends within reach, the failing
endpoints fell from 384 to 2 on the same RTL, the RTL of design.json at the
time.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - failing endpoints
     - design area (um2)
   * - 003 settings, this RTL
     - -38.4
     - -4,176
     - 384
     - 54,988
   * - repair goes on (004)
     - -39.6
     - -54.7
     - 2
     - 55,086

On the database of an earlier RTL, where the 003 settings had left -68.6 ps,
the same change closed every end (+2.5 ps).

The two ends that remain are in the grid sequencer, both writes into
lane 1's grid memories at the east edge, from the input logic at the west
edge::

    u_seq.u_input.e_local0[0]  ->  u_seq.g_macro[5].u_port.ram_wdata[33]   -39.6
        213 ps to cross the core to the write port (select, fanout 43),
        then the write-data mux and the (39,32) encoder, six XOR levels
    u_seq.g_macro[4].u_wbuf.rp[0]  ->  u_seq.g_macro[4].u_port.ram_wdata[27]   -15.0

The plan asks for a registered bus across the core, and the encoder belongs
ahead of the write buffer, so both are RTL changes. The next worst paths
meet by a few picoseconds: the clipper's divider and power rows, the
twiddle rows and the budget unit's dot products.

The core is 357.588 by 238.410 um. The standard cells grew from 25,328 um2
(scan twins counted) to 26,712 um2 through repair. The floorplan and scan
check passes: 15 macros in R0 or MY with their halos, three grid channels
of 21.82 um, 24 chains of 1,203 or 1,204 flops traced through the nets,
one lockup latch.


The unit clock-gate enables are not yet timed with a clock tree, so their
margin is unknown until clock tree synthesis. Hold, routing, congestion and
drop were not run.
