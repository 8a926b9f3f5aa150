023 Release 1.2: whole sign-off of the ECO
==========================================

``make signoff RECORD=1`` from a clean checkout of commit 258a929 with an
empty build folder. The flow rebuilt release 1.0's layout from its frozen
RTL with the locked clock-tree script to the same finished DEF as run 019
(MD5 97e50c8b9e44577365ac285c811a87b0), took the ECO to the same DEF as
the development build of run 022 (MD5 ccf85defb8769f178714417ccfdb1a9a),
its GDS and views, and started ``signoff run signoff/cfr_eco2.toml -j 3
--record``.

First start
-----------

The first sign-off stopped on equiv after 26 minutes::

    PASS  frozen       6 of 6 items passed, 1040 s
            note: placement: frozen.except allows 163 changes
    ERROR equiv        5 of 6 items passed, 1221 s
            error registers: 1 of 29058 registers' next states are undecided: u_budget.user[3].u_user.low_carry[1]

The check hands each register's next state to ABC at 1,000 and then
50,000 conflicts, and an undecided point fails; the log shows ABC ending
within its time, so a rerun gives the same answer. ``--only equiv`` runs
against other references gave the same registers undecided:

.. list-table::
   :header-rows: 1

   * - resynthesized netlist
     - final netlist
     - undecided
   * - release 1.1's RTL (functional ECO 1 alone)
     - this ECO
     - ``low_carry[1]``, ``low_carry[3]``
   * - release 1.1's RTL
     - release 1.0 (``build/flow/13_finish``)
     - ``low_carry[1]``, ``low_carry[3]``
   * - this ECO's RTL
     - release 1.0
     - ``low_carry[1]``, ``low_carry[3]``
   * - this ECO's RTL with the budget unit as in release 1.1 and the
       toggle's work in the status unit
     - this ECO
     - ``low_carry[1]``, ``low_carry[3]``

The registers belong to release 1.0's budget logic, which the ECO holds
unchanged. Every resynthesis of a changed RTL builds that carry-save logic
afresh in another structure, and the check cannot decide it against
release 1.0's, although run 021 passed the check for release 1.1. The
ECO's own equivalence proof shows the repaired netlist equal to the patched
RTL (run 022). The sign-off was stopped, the item entered in
``signoff/pending`` as a tool row with that proof standing in (commit
55aa152), and the checkout pulled to it; the build stages were up to date,
so ``make signoff RECORD=1`` started the sign-off again on the same
layout.

Second start
------------

At the time of this record the second start had run 3 h 25 min::

    PASS  rebuilt      3 of 3 items passed, 2 s
    PASS  lock         2 of 2 items passed, 3 s
    PASS  size         2 of 2 items passed, 137 s
    PASS  structure    7 of 7 items passed, 282 s
    PASS  design       14 of 14 items passed, 387 s
    PASS  frozen       6 of 6 items passed, 1366 s
    OPEN  equiv        5 of 6 items passed, 3362 s
    PASS  placement    4 of 4 items passed, 4634 s
    PASS  crossings    4 of 4 items passed, 7472 s
    PASS  bench        16 of 16 items passed, 7541 s
    PASS  lvs          7 of 7 items passed, 7989 s
    PASS  power        4 of 4 items passed, 9988 s
    PASS  coverage     3 of 3 items passed, 10079 s
    PASS  grid         7 of 7 items passed, 10638 s
    PASS  rtl          7 of 7 items passed, 10828 s
            note: not a full proof: 42 of 88869 compare points rest on 20000 random cycles (u_budget.user[0].u_user.excess[17], ...)
    PASS  electrical   13 of 13 items passed, 10943 s
    PASS  parasitics   3 of 3 items passed, 10947 s
    PASS  slack        42 of 42 items passed, 10972 s
    PASS  corners      11 of 11 items passed, 10981 s

Gatesim was then running each bench run four times on the final netlist
(all ones and three random starts), several minutes a run at gate level,
since the new tests add up to 75,000 cycles to three runs, and drc had
drawn 20 of its 185 windows. The session ended before the run could.

Not run or not shown
--------------------

- The end of the second start: mutants, gatesim, drc, ir, clocks, routing,
  antenna, macros, sdc, constrained, exceptions, levels, goals, faults, the verdict and the record, then the project's
  checks of the ECO layout (``eco-checks``, ``eco-clock-check``,
  ``eco-views-check``).
- A ``--release`` run of ``cfr-eco2``.
