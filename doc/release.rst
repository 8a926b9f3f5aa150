Release 1.0 (candidate)
=======================

Release 1.0 of the ``cfr`` hard macro is not made yet. Its candidate is
commit fb0ed8e, whose layout rebuilds exactly the closing layout of run
014. The release run is ``make signoff RELEASE=1`` from a clean checkout
of the release commit with an empty build folder: it rebuilds the layout
from the RTL to the GDS, builds and checks the views, runs the whole
``signoff run signoff/cfr.toml --release`` (release bars, nothing open) in
modes ``func`` and ``shift`` at SS, TT and FF with the figures compared
with the record of run 015, and then the project's checks of the routed
stage. Its first attempt, run 017 (``runs/017-release.rst``), passed every
check that ended but did not end, so 1.0 has no verdict and is not
released. These notes name what the release holds once a release run
ends with SIGNOFF PASS and the project's checks passing.

Contents
--------

.. list-table::
   :header-rows: 1

   * - item
     - where
     - state at 1.0
   * - RTL
     - ``rtl/``, ``LANES = 2``
     - frozen at commit e828591 (plan, RTL freeze)
   * - constraints
     - ``constraints/cfr_func.sdc``, ``constraints/cfr_shift.sdc``
     - as in runs 015 and 017
   * - flow
     - ``Makefile``, ``flow/``, ``scripts/``, ``tools/``
     - rebuilds the layout from the commit alone; two rebuilds from empty
       build folders gave the same DEF at every stage (run 014)
   * - layout
     - ``build/flow/13_finish.def``, ``build/flow/cfr.gds`` (built by
       ``make gds``)
     - die 361.098 by 242.190 um (87,454 um2), R0 only; setup and hold
       met at SS, TT and FF in sign-off (runs 015 and 017)
   * - committed views
     - ``views/cfr.lef``, ``views/cfr_SS_nldm.lib``,
       ``views/cfr_FF_nldm.lib``
     - equal to the views that run 017 built (sign-off's rebuilt check
       passed)
   * - built views
     - ``build/flow/views/``: final netlist, SPEF at the slow and the fast
       corner, the SDC of each mode standing alone (``make views``)
     - held to the layout by ``make views-check`` (CI of fb0ed8e)
   * - integration notes
     - ``doc/integration.rst``
     - outline, pins, blockages, power pins and feed points, drop left to
       the chip, insertion delays, scan, reset sequence and the views
   * - testbench and model
     - ``tb/``, ``model/``
     - twelve runs, bit-exact against the reference model

Figures of the candidate
------------------------

From the runs named: die 361.098 by 242.190 um (87,454 um2, run 014);
147,778 cells synthesized and 174,901 after the ECO (run 014); setup
+20.6 ps at SS in mode ``func`` and hold +9.0 ps at FF (sign-off, run
015); static drop 2.42% on VDD and 2.51% on VSS (sign-off, run 017); SLVT
32.0% (run 014); ``clk`` insertion 337.8 ps and skew 43.9 ps at SS (run
014).

What the sign-off leaves out
----------------------------

- The memories are abstract views: black boxes with no layout inside in
  the GDS, in DRC and in LVS; their timing views are typical only and
  their power is what their Liberty states.
- LVS traces the GDS's metal and vias to the cells' pins. ASAP7 has no LVS
  device deck, so no device is extracted.
- DRC runs on a drawn fifth of the die in each run, 185 of 925 windows.
  On the candidate's layout four draws passed (run 016); the drc check of
  run 017 did not end. Windows of different draws may overlap, so the
  draws together do not cover the whole die.
- The RTL check rests on random cycles for 38 of 88,581 compare points
  (run 017), and the equivalence and RTL checks compare with ``scan_en``
  at 0. Scan shift through every chain is the project's own simulation
  (``make checks``).
- Power comes from activity without cell delays, so glitch power is left
  out.
- Sixteen ports have no arc in the Liberty views (integration notes,
  Views).
- The slow and the fast SPEF come from the kit's one set of extraction
  rules.
