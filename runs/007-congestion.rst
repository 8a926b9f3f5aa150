007 Congestion of the placed layout
===================================

The placed database was routed globally on M2 to M7 (``make congestion``) to
see whether the floorplan leaves room for the wires before the clock tree
and routing stages were written. The router reports overflow per layer, and
the picture shows its congestion map over the macros.

The first try took capacity adjustments of 30% on M2, 25% on M3 and M4 and
20% above. It ended with 41 gcell edges over the adjusted capacity (none
over the real track count) and the total demand at 15.8% of the tracks. The
edges lay along the east and west sides of the coefficient register file's
fence, where its four read ports leave it on M2, M4 and M6, and at the
north-east corner of the west accumulator column. The adjustments were
therefore lowered to 15% on M2 to M4 and 10% on M5 to M7, which took the
overflow to zero on the same placement. After the clock tree they still
left 3 edges over on M2 and M4, so those two layers went down to 10%
(run 008), and the route below uses the final values.

The memories were then moved for the router (run 008), which gave a
slightly different placement. The same route on the final placement gives:

.. list-table::
   :header-rows: 1

   * - layer
     - resource (tracks)
     - demand
     - usage
     - edges over
   * - M2
     - 1,667,746
     - 189,757
     - 11.4%
     - 0
   * - M3
     - 2,245,414
     - 434,305
     - 19.3%
     - 0
   * - M4
     - 1,736,960
     - 326,425
     - 18.8%
     - 0
   * - M5
     - 2,436,864
     - 182,796
     - 7.5%
     - 0
   * - M6
     - 1,954,497
     - 337,947
     - 17.3%
     - 0
   * - M7
     - 1,987,549
     - 203,079
     - 10.2%
     - 0

::

    [INFO GRT-9011] Tightest area (124.3, 169.9) (126.5, 172.1) um: 121% of what detailed routing can fill; 0.9% of the die is above 100%.
    [INFO GRT-0018] Total wirelength: 1263566 um

The tightest spot is on the back edge of the west accumulator column, a
2 um square of gcells between the two accumulator memories. The channel
between ``u_grid_mem[0]`` and ``u_grid_mem[1]`` and the channels beside the
delay memories show no hot spot, so the channel widths of the floorplan
derivation hold. The register file's fence is the busiest area of the core
(dark in the picture), as its read ports fan out to the four MAC lanes.

.. image:: 007-congestion.png

The detailed router later finished this layout without a violation
(run 008).
