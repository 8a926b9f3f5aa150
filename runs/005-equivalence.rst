005 Equivalence of the placed netlist
=====================================

The first proofs of a whole netlist against the RTL ran out of time: the
synthesized netlist gave no answer after 15 minutes on four threads, with
125,611 compare points undecided, among them plain register outputs such
as ``cfg_arready``. The units proved alone in seconds (``cfr_csr`` 1 s,
``cfr_grid_seq`` 5 s, ``cfr_lane`` 17 s, ``cfr_budget`` 16 s), and so did
the top with those units as black boxes. With ``cfr_coef_load`` back inside
the top the proof failed again, and the checker named the cause::

    diagnosis: registers without partner (clock gates): golden u_cg_seq.u_icg, ...

The sequencer's unit clock gate has its enable tied high in the RTL, and
synthesis had turned it into a wire. With the latch of that gate unpaired,
the checker found no relation between the registers at all. Synthesis now
keeps every instantiated unit gate (``set_dont_touch``), and two more
mismatches were put right on the way: the hints name the registers of kept
modules with a slash where the flat netlist has a dot, and the reference
must keep macros whose outputs nothing reads, as synthesis does.

.. list-table::
   :header-rows: 1

   * - netlist
     - result
     - wall time
   * - synthesized, before the change
     - no answer (budget of 900 s)
     - 15 min
   * - top with ``cfr_coef_load``, before
     - no answer (budget of 300 s)
     - 4 min
   * - same, unit gates kept
     - proved
     - 1.5 s
   * - placed netlist of run 006, scan stitched, repaired
     - proved
     - about 1 min with the reference and hints
       
The proof holds ``scan_en`` at 0, starts from both resets, lets an x of the
RTL take any value (the reference's findings name x in four places, among
them ``u_seq.g_lane[l].u_feed.head``), ignores glitches on clocks and
resets (two clocks) and reads clock gates as enables. Scan shift is not
proved: the chains are traced by the floorplan check instead.
