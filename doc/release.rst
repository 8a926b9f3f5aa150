Release 1.0
===========

Release 1.0 of the ``cfr`` hard macro is commit 1d6c580 (RTL of e828591),
signed off by run 019. That run was ``make signoff RELEASE=1
SIGNOFF_THREADS=3`` from a clean checkout of the commit with an empty
build folder: it rebuilt the layout from the RTL to the GDS (the same
finished DEF as runs 014, 017 and 018), built and checked the views, ran
the whole ``signoff run signoff/cfr.toml -j 3 --release`` (release bars,
nothing open) in modes ``func`` and ``shift`` at SS, TT and FF with the
figures compared with the record of run 015, and then the project's
checks of the routed stage. Sign-off ended SIGNOFF PASS, and the
project's checks passed. Commits after 1d6c580 change only documents and
run records.

A release run is the plain run with the release bars added: ``RELEASE=1``
adds ``--release`` and nothing else, and without ``RECORD=1`` the run
compares its figures with the record rather than writing it.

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
     - as signed off in run 019
   * - flow
     - ``Makefile``, ``flow/``, ``scripts/``, ``tools/``
     - rebuilds the layout from the commit alone; two rebuilds from empty
       build folders gave the same DEF at every stage (run 014), and runs
       017 to 019 rebuilt the same finished DEF
   * - layout
     - ``build/flow/13_finish.def``, ``build/flow/cfr.gds`` (built by
       ``make gds``)
     - die 361.098 by 242.190 um (87,454 um2), R0 only; setup and hold
       met at SS, TT and FF in sign-off (run 019)
   * - committed views
     - ``views/cfr.lef``, ``views/cfr_SS_nldm.lib``,
       ``views/cfr_FF_nldm.lib``
     - equal to the views that run 019 built (sign-off's rebuilt check)
   * - built views
     - ``build/flow/views/``: final netlist, SPEF at the slow and the fast
       corner, the SDC of each mode standing alone (``make views``)
     - held to the layout by ``make views-check`` (run 019)
   * - integration notes
     - the integration notes
     - outline, pins, blockages, power pins and feed points, drop left to
       the chip, insertion delays, scan, reset sequence and the views
   * - testbench and model
     - ``tb/``, ``model/``
     - twelve runs, bit-exact against the reference model

Figures of the release
----------------------

From run 019's sign-off report unless another run is named: setup +20.6 ps
at SS in mode ``func`` (+569.9 ps in mode ``shift``) and hold +9.0 ps at
FF in both modes, on a 678.168 ps ``clk``; symbol latency 25,190 cycles
against the goal of 26,000; die 361.098 by 242.190 um (87,454 um2) against
the goal of 87,500 um2; 147,763 cells by sign-off's count after synthesis
and 174,901 placed; static drop 2.42% on VDD and 2.51% on VSS; workload
power 170.2 mW at TT, of which memories 88.7 mW; no DRC marker judged on
the default draw; 26 of 30 mutants caught over all modules and 18 of 20 in
control logic. From the project's checks in the same run: SLVT 32.0%;
``clk`` insertion 337.8 ps and skew 43.9 ps at SS; standard cells idle at
7.5% of the workload; 24 scan chains shifting 29,200 bits correctly on the
routed netlist; the Liberty views within 3.0 ps of the block's own timing
on 626 arcs at each corner.

What the sign-off leaves out
----------------------------

- The memories are abstract views: black boxes with no layout inside in
  the GDS, in DRC and in LVS; their timing views are typical only and
  their power is what their Liberty states.
- LVS traces the GDS's metal and vias to the cells' pins. ASAP7 has no LVS
  device deck, so no device is extracted.
- DRC runs on a drawn fifth of the die in each run, 185 of 925 windows.
  On this layout the default draw passed in run 019 and four more draws
  in run 016. Windows of different draws may overlap, so the draws
  together do not cover the whole die.
- The RTL check rests on 64 random runs of 20,000 cycles for 38 of
  88,581 compare points (run 019); the rest are proved. The equivalence
  and RTL checks compare with ``scan_en`` at 0. Scan shift through every
  chain is the project's own simulation (``make checks``).
- Power comes from activity without cell delays, so glitch power is left
  out.
- Sixteen ports have no arc in the Liberty views (integration notes,
  Views).
- The slow and the fast SPEF come from the kit's one set of extraction
  rules.
