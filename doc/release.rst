Releases
========

Release 1.3
-----------

Release 1.3 of the ``cfr`` hard macro is release 1.2's design and layout
with a corrected interface description of the grid input (Llanquihue-CFR
interface, Grid input), which now sets no bound on a run of
``grid_tready`` low cycles and gives the input's rate for each lane count,
and ``make grid-rate``, which measures that rate. The RTL, bench, ECO
flow, layout and committed views are release 1.2's. It is commit d2a4018,
signed off by run 028: ``make signoff RELEASE=1`` from a clean checkout of
the commit with an empty build folder. That run rebuilt release 1.0's
layout to run 019's finished DEF and the ECO to run 026's, ran the whole
``signoff run signoff/cfr_eco2.toml -j 6 --release`` and then the
project's checks of the ECO layout. Sign-off ended SIGNOFF PASS with 31
checks passing, the record check among them against run 026's record
(antenna, levels and faults N/A), and the project's scan, Vt mix,
utilization, register file, gating, idle power, clock and views checks
passed. Every figure equals run 026's, so the figures and contents of
release 1.2 below hold for release 1.3, and what its sign-off leaves out
holds too, except that release 1.3 was signed off with ``--release``.

Release 1.2
-----------

Release 1.2 of the ``cfr`` hard macro is release 1.0's layout with one
functional ECO, which adds the read-only register ``LIMITED_TONES`` at 0x05C
and repairs four faults of the frozen RTL (plan, Release 1.2 ECO). It is
commit 370795c, signed off by run 026: ``make signoff RECORD=1`` from a
clean checkout of the commit with an empty build folder. That run rebuilt
release 1.0's layout from its frozen RTL with the locked clock-tree script
(the same finished DEF as run 019), took the ECO to the GDS, built its
views and the ECO netlist, ran the whole ``signoff run
signoff/cfr_eco2.toml -j 6 --record`` and then the project's checks of the
ECO layout. Sign-off ended SIGNOFF PASS with 30 checks passing (antenna,
levels, faults and record N/A, the record being written by the run), and
the project's scan, Vt mix, utilization, register file, gating, idle
power, clock and views checks of the ECO layout passed (run 026).

The run wrote the configuration's figures into the record, since the ECO
layout had changed since run 025 wrote the first ones and sign-off takes
no record in a release run. A release run of ``cfr-eco2`` against that
record was not made. Release 1.1 is commit 2ded069 (run 021), and release 1.0's
configuration (``signoff/cfr.toml``) stays as it was signed off and runs by
``make signoff-1.0``.

Contents of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - where
     - state at 1.2
   * - RTL
     - ``rtl/`` (frozen, release 1.0) with ``eco/rtl.patch`` and
       ``eco/rtl_repair.patch``, built as ``build/eco/src/rtl``
     - ``LIMITED_TONES`` queued per symbol in the status unit,
       ``clear_core_reset`` only while ``core_reset`` is set, the feeds'
       slot reads started by the schedule, 34 slots an iteration with one
       lane (plan, Release 1.2 ECO)
   * - testbench and model
     - ``tb/`` (frozen) with ``eco/tb.patch`` and ``eco/tb_repair.patch``;
       ``model/``
     - twelve runs, three of them extended by ``limited_hold``,
       ``stray_clear`` and ``slot_framing``, bit-exact against the model;
       ``make eco-bench-one-lane`` runs ``lanes`` with one lane
   * - ECO flow
     - ``eco/``, ``tools/eco/``, ``Makefile`` (``make eco-finish``,
       ``eco-gds``, ``eco-views``)
     - cones from the patched netlist, changed clock gate enables included,
       built on release 1.0's finished database, no start cell moved
   * - ECO netlist
     - ``eco/netlist.py``, ``make eco-netlist``
       (``build/eco/netlist/cfr.v``)
     - release 1.0's synthesized netlist with the ECO's patch, sign-off's
       synthesized reference of ``cfr-eco2``, proved equal to the patched
       RTL by ``make eco-netlist-equivalence`` (in CI)
   * - layout
     - ``build/eco/13_finish.def``, ``build/eco/cfr.gds``
     - the outline, pins and supply straps of release 1.0 (frozen check)
   * - committed views
     - ``views/eco2/cfr.lef``, ``views/eco2/cfr_SS_nldm.lib``,
       ``views/eco2/cfr_FF_nldm.lib``
     - equal to the views that run 026 built (sign-off's rebuilt check);
       the LEF is release 1.0's
   * - built views
     - ``build/eco/views/``
     - held to the layout by ``make eco-views-check``, which ``make
       signoff`` runs after the sign-off

Figures of release 1.2
~~~~~~~~~~~~~~~~~~~~~~

From run 026's sign-off report: setup +13.0 ps at SS in mode ``func``
(+2,091 ps in mode ``shift``) and hold +9.0 ps at FF in both modes;
clock slew at most 29.3 ps at TT; symbol latency 25,190 cycles; the die of
release 1.0; 148,265 cells in the ECO netlist; static drop 2.42% on VDD
and 2.51% on VSS; workload power 170.2 mW at TT; no DRC marker judged on
the default draw; 26 of 30 mutants caught over all modules and 18 of 20 in
control logic; the ECO's goals: 775 cells added, none moved, 1,701 nets
rerouted. From the ECO's reports in the same run: 653 cells brought in,
163 swept, 77 hold and 45 setup buffers added, setup +7.3 ps and hold
+10.0 ps in the flow's timing on extracted wires. From the project's
checks in the same run: SLVT 31.9%; 67.1% utilization; ``clk`` insertion
343.3 ps and skew 49.4 ps at SS; standard cells idle at 7.5% of the
workload; 96.5% of flops gated; 24 scan chains of 1,206 to 1,302 flops
shifting 33,664 bits correctly; longest register file read net 60.7 um.

What the sign-off of release 1.2 leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Everything that the sign-offs of releases 1.0 and 1.1 leave out (below)
holds for release 1.2 too, the release run of release 1.1 included. In
addition:

- Run 026 was made with ``--record`` and not with ``--release``.
- Sign-off's equiv check compares the final netlist with the ECO netlist,
  release 1.0's synthesized netlist with the ECO's patch, and not with a
  fresh synthesis of the patched RTL: against every resynthesized netlist
  it left carry registers of the budget unit undecided at its solver's
  limit (run 023). The equivalence tool proves the ECO netlist equal to
  the patched RTL (``make eco-netlist-equivalence``, in CI). On an unequal
  ECO netlist, a patch without one of its reconnections, the tool gave no
  answer within its 1,800 s budget rather than a difference, and the
  target failed (run 024).
- The ``lanes`` test with one lane runs in the project's simulator
  (``make eco-bench-one-lane``), outside sign-off, which builds only the
  two-lane design.
- ``slot_framing`` places its beat from two latencies of the design (3
  cycles from antenna 0's last beat to slot 0, 2 from there to the second
  set's first beat) and stops when they disagree, so an equal change of
  both would move the beat without a failure.
- The two-entry bound of the ``LIMITED_TONES`` queue is argued in the plan
  and checked by the status unit's assertions in the bench's runs, not
  proved. No run offers a third symbol while the held beats of the first
  wait at the output (design review, row 45).

Release 1.1
-----------

Release 1.1 of the ``cfr`` hard macro is release 1.0's layout with
functional ECO 1, which adds the read-only register ``LIMITED_TONES`` at
0x05C (Llanquihue-CFR interface, Registers). It is commit 2ded069,
signed off by run 021: ``make signoff RECORD=1`` from a clean checkout of
the commit with an empty build folder. That run rebuilt release 1.0's
layout from its frozen RTL (the same finished DEF as run 019), took the ECO
to the GDS, built its views, ran the whole ``signoff run
signoff/cfr_eco1.toml -j 3 --record`` and then the project's checks of the
ECO layout. Sign-off ended SIGNOFF PASS with 30 checks passing (antenna,
levels, faults and record N/A, the record being written by the run). The
project's scan, Vt mix, utilization, register file, gating, idle power and
clock checks passed, and its views check passed on a second call after
the disk had filled (run 021).

The run wrote the ECO configuration's first figures into the record, since
sign-off takes no record in a release run. A release run of ``cfr-eco1``,
which compares its figures with that record under the release bars, was
not made. Release 1.0's configuration (``signoff/cfr.toml``) stays as it
was signed off and runs by ``make signoff-1.0``; its lock and rebuilt
checks passed on its committed views after this change (run 021).

Contents of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - where
     - state at 1.1
   * - RTL
     - ``rtl/`` (frozen, release 1.0) with ``eco/rtl.patch``, built as
       ``build/eco/src/rtl``
     - the budget unit counts tones with a tone scale below 8, the status
       unit holds ``LIMITED_TONES``, the register bank reads it (plan,
       Functional ECO 1)
   * - testbench and model
     - ``tb/`` (frozen) with ``eco/tb.patch``; ``model/``
     - twelve runs, ``limited`` new and ``saturation,residual`` sharing
       one, bit-exact against the model, which gives the two counts of
       each symbol
   * - ECO flow
     - ``eco/``, ``tools/eco/``, ``Makefile`` (``make eco-finish``,
       ``eco-gds``, ``eco-views``)
     - cones from the patched netlist built on release 1.0's finished
       database, no start cell moved; two rebuilds into separate folders
       gave the same DEF at every stage (run 020)
   * - layout
     - ``build/eco/13_finish.def``, ``build/eco/cfr.gds``
     - the outline, pins and supply straps of release 1.0 (frozen check)
   * - committed views
     - ``views/eco1/cfr.lef``, ``views/eco1/cfr_SS_nldm.lib``,
       ``views/eco1/cfr_FF_nldm.lib``
     - equal to the views that run 021 built (sign-off's rebuilt check);
       the LEF is release 1.0's
   * - built views
     - ``build/eco/views/``
     - held to the layout by ``make eco-views-check`` (run 021)

Figures of release 1.1
~~~~~~~~~~~~~~~~~~~~~~

From run 021's sign-off report unless another run is named: setup +16.9 ps
at SS in mode ``func`` and hold +9.0 ps (8.956) at FF, the same worst hold
path and slack as release 1.0; symbol latency 25,190 cycles; die 87,454
um2; 148,330 cells by sign-off's count after synthesis; static drop at most
2.51%; workload power 170.2 mW at TT; no DRC marker on the default draw;
26 of 30 mutants caught over all modules and 18 of 20 in control logic;
frozen check: 543 cells added, 138 removed, none moved or resized, 1,235
nets rerouted. From the project's checks in the same run: SLVT 32.0%;
``clk`` insertion 337.8 ps and skew 43.9 ps at SS; standard cells idle at
7.5% of the workload; 96.5% of flops gated; 24 scan chains shifting 30,873
bits correctly; longest register file read net 60.7 um.

What the sign-off of release 1.1 leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Everything that release 1.0's sign-off leaves out (below) holds for
release 1.1 too. In addition:

- The run was made with ``--record`` and not with ``--release``, so its
  figures were written to the record rather than compared with it.
- Mutant 90 of the default draw survives: ``u_budget.limited_second``
  stuck at 0 in the logic of ``limited_first`` only. The mutant also loads
  the second iteration's count into ``limited_first`` where the second
  iteration ends, but ``limited_tones`` takes the old value in that same
  edge, and the next symbol's first iteration loads ``limited_first`` again
  before it is read, so no port can show it. This
  is argued, not proved: sign-off does not try survivors on a design of
  this size.
- The new ``limited`` run checks that ``LIMITED_TONES`` changes only
  with ``SYMBOL_COUNT`` by paired reads, which cannot tell whether the two
  load in exactly the same cycle.
- The budget run's user 2 edge does not catch a Q term clamped up to 188
  short of -32768 (design review, row 29).

Release 1.0
-----------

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
~~~~~~~~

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

Figures of release 1.0
~~~~~~~~~~~~~~~~~~~~~~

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

What the sign-off of release 1.0 leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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
