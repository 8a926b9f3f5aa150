001 First synthesis of the complete RTL
=======================================

The first RTL that synthesized whole gave 131,487 cells, 30,414 registers
and 21,334 um2 of standard cells, against the plan's 84,000 cells and
14,500 um2. Synthesis estimated a miss of 136 ps, and the placed netlist
missed by 283 ps.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops and gates
     - area (um2)
   * - ``u_lane[0]``
     - 33,498
     - 8,706
     - 5,339.9
   * - ``u_lane[1]``
     - 33,498
     - 8,706
     - 5,339.9
   * - ``u_seq``
     - 17,912
     - 6,246
     - 3,110.8
   * - ``u_macs.u_coef_rf``
     - 2,922
     - 2,712
     - 795.2
   * - ``u_macs`` (other)
     - 11,183
     - 1,476
     - 1,661.2
   * - ``u_budget``
     - 29,896
     - 6,714
     - 4,696.0
   * - ``u_coef``
     - 876
     - 472
     - 166.7
   * - ``u_csr``
     - 765
     - 335
     - 139.0
   * - ``u_status``
     - 357
     - 96
     - 51.9
   * - resets, unit gates, top
     - 565
     - 13
     - 33.7

The worst paths were all inside the lanes, in the twiddle multipliers and
the clipper's power rows. They ran through chains of eight to ten ``FAx1``
cells, which synthesis had mapped from the hand-written compressor rows::

    u_lane[0].u_core.u_fft.out_data[16]  ->  u_lane[0].u_core.u_clip.power_rows[9]   -283.3
    u_lane[0].u_core.u_fft.stage[3].u_stage.out_inverse
                                         ->  ...stage[4].twiddled.u_twiddle.imag_rows[15]   -275.5
        ... _12776_/CON (FAx1_ASAP7_75t_R)   58.9 ps
        ... _12776_/SN  (FAx1_ASAP7_75t_R)   47.6 ps

``FAx1`` comes in one size, so repair could not help. Endpoints under 0 by
unit: 623 and 611 in the two lanes, 370 in the budget unit, about 300 in
the MAC lanes.

This run was made before design.json listed every RTL file, from a file
list of all of ``rtl/``. Its layout is not kept.
