021 Release 1.1: whole sign-off of functional ECO 1
===================================================

``make signoff RECORD=1`` from a clean checkout of commit 2ded069 with an
empty build folder. The flow rebuilt release 1.0's layout from its frozen
RTL to the same finished DEF as run 019 (MD5 97e50c8b...), took the ECO to
the GDS (the same ECO DEF as the development build of run 020), built the
views, and ran ``signoff run signoff/cfr_eco1.toml -j 3 --record`` and
then the project's checks of the ECO layout. Sign-off ended::

    PASS  frozen       6 of 6 items passed, 625 s
    PASS  equiv        6 of 6 items passed, 1686 s
    PASS  slack        42 of 42 items passed, 4139 s
    PASS  clocks       16 of 16 items passed
    PASS  mutants      2 of 2 items passed, 9916 s
    PASS  drc          3 of 3 items passed, 9992 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS cfr-eco1: 30 passed; not applicable: antenna, levels, faults, record

The record check is N/A because the run wrote the record
(``runs/signoff.csv``, rows ``cfr-eco1``). ``eco-checks`` (scan shift
through all 24 chains, Vt mix, utilization, register file, clock gating,
idle power) and ``eco-clock-check`` passed. ``eco-views-check`` failed
when the machine's disk filled (``ODB-0172 ... No space left on device``)
beside other builds. After space was freed, ``make eco-views-check`` in the
same checkout rebuilt the ECO stages that the full disk had cut short (to
the same finished DEF as the development build, MD5 aa140f1f...) and passed: 48 items, with its
three broken copies failing as they should.

Release 1.0 against release 1.1
-------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run 019)
     - release 1.1 (run 021)
   * - setup slack, SS, ``func`` (ps)
     - +20.6
     - +16.9
   * - hold slack, FF (ps)
     - +9.0 (8.956)
     - +9.0 (8.956), the same path of release 1.0
   * - SLVT share (limit 35%)
     - 32.0%
     - 32.0%
   * - static drop (limit 3%)
     - 2.42% VDD, 2.51% VSS
     - 2.51% worst rail
   * - ``clk`` insertion and skew at SS (ps)
     - 337.8, 43.9
     - 337.8, 43.9 (``clk_cfg`` 322.6, 5.8)
   * - idle standard-cell power
     - 7.5%
     - 7.5%
   * - longest register file read net (um)
     - 60.7
     - 60.7
   * - workload power (mW)
     - 170.2
     - 170.2
   * - cells added, removed, moved, resized
     -
     - 543, 138, 0, 0 (goals: at most 700 added, 0 moved)
   * - nets rerouted
     -
     - 1,235 (goal: at most 1,600)
   * - bench, coverage, mutants
     - 12 runs; 99.9%, 98.3%; 26 of 30, 18 of 20
     - 12 runs; 99.9%, 98.3%; 26 of 30, 18 of 20
   * - symbol latency (cycles)
     - 25,190
     - 25,190

The ECO gives away no hold margin: the worst hold path at FF is release
1.0's own, at the same slack. Setup fell by 3.7 ps, on paths through the
register bank's new read multiplexer and the budget unit's counters.

Not run or not shown
--------------------

- ``eco-views-check`` ran after the whole run, not within it (above).
- A ``--release`` run of ``cfr-eco1`` against the record written here.
- Release 1.0's whole sign-off (``make signoff-1.0``) was not repeated; its
  lock and rebuilt checks passed on its committed views after the change.
