015 Figures of the closure layout
=================================

Commit c8e6788, layout of run 014. The closure layout moved sign-off's main
figures, so ``signoff run signoff/cfr.toml -j 4 --only
size,placement,routing,power,slack,constrained,exceptions --record``
renewed the figures of those checks in ``runs/signoff.csv``. The symbol
cycle count of the bench check stays as run 013 recorded it, since the RTL
and the testbench are unchanged. The run took 54 min beside other runs.

::

    PASS  size         2 of 2 items passed, 42 s
    PASS  placement    4 of 4 items passed, 99 s
    PASS  power        4 of 4 items passed, 1063 s
    PASS  slack        42 of 42 items passed, 1391 s
    PASS  exceptions   3 of 3 items passed, 2438 s
    PASS  constrained  19 of 19 items passed, 2439 s
    PASS  routing      6 of 6 items passed, 3224 s
    N/A   record       13 figures were written to runs/signoff.csv, not compared

.. list-table::
   :header-rows: 1

   * - figure
     - run 013
     - run 015
   * - cell area (um2)
     - 28,031.9
     - 28,174.7
   * - wire length (um)
     - 1,023,990
     - 980,034
   * - power, workload at TT (mW)
     - 169.5
     - 170.2
   * - setup slack, ``func`` at SS (ps)
     - +7.6
     - +20.6
   * - hold slack, FF (ps)
     - +8.6
     - +9.0

Die, core, synthesized cells, timed endpoints and exceptions are unchanged.
The worst setup path in sign-off is the flow's (lane 0's FFT stage 7
output to the stage 8 twiddle multiplier), 2.2 ps better than the flow
reads it, and the worst hold path runs between two entries of the
coefficient register file at FF.
