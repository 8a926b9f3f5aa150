016 Further DRC windows and mutant draws
========================================

Sign-off's drc check runs the deck on 185 of the die's 925 windows in a
draw, and its mutants check takes one draw of 30 mutants over all modules
and 20 in control logic. On the GDS of run 014 (equal to the closing run's,
since the layout rebuilds exactly), ``signoff run signoff/cfr.toml --only
drc --seed N`` ran for seeds 1 to 4, two at a time with their own
``--out``, and ``--only mutants --seed N`` for seeds 1 and 2, on the RTL and
testbench of commit 0f9afb1.

DRC
---

Every draw passed: no marker in a judged rule, and no wire, via, pin or
cell of the database missing from the GDS. The markers that were found all
lie in the rules that stock blocks break too, which the check does not
judge.

.. list-table::
   :header-rows: 1

   * - seed
     - time
     - markers, not judged
     - rules with markers
   * - 1
     - 54 min
     - 92,004
     - 15
   * - 2
     - 54 min
     - 90,031
     - 14
   * - 3
     - 49 min
     - 93,157
     - 16
   * - 4
     - 51 min
     - 91,462
     - 15

Most markers are via enclosure rules of the auxiliary kind (V4.M5.AUX.2
about 24,000 a draw, V7.M8.AUX.2 about 23,000, V2.M3.AUX.2 about 11,000,
V5.M6.AUX.2 about 9,000, V6.M7.AUX.2 about 5,000), then M1.S.2 (about
8,200), LIG.S.4-5 (about 7,600), V0.S.1, M4.S.5, LIG.LISD.S.7, M5.S.5,
GATE.S.1, M4.S.3 and M4.S.4; seed 3 alone met V1.S.4 (3 markers). With the
default draw of the closing run, five draws of 185 windows have been
checked; windows may repeat between draws, so together they cover less than
the whole die.

Mutants
-------

Draw 1 failed: 24 of the 30 mutants over all modules were caught, and 26
are needed. Draw 2 passed (26 of 30, 18 of 20 in control logic).

::

    FAIL  mutants      1 of 2 items passed, 1030 s
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
    PASS  mutants      2 of 2 items passed, 1033 s

Each survivor then got a better test or a written reason, with the RTL and
the draws left as they were (testbench commits 5dc1fdf to 4a178c7). Six
now fail a run: in the ``budget`` run users 0 and 2 join the budget edge
and a second edge falls on the second iteration (draw 1 mutants 2, 14 and
27, draw 2 mutant 29); ``reset_cfg`` injects a corrected error into a
distortion word of lane 1 (draw 1, 6); ``idle`` sends its grid before any
coefficient set and then a grid that fails framing (draw 1, 94). The other
eight change no port under the stimulus that the interface allows, for the
reasons in the Mutants section of the testbench notes. Each catch was
checked on the mutated netlist of its draw, and every run passes with no
mutant on.

.. list-table::
   :header-rows: 1

   * - draw
     - before, all and control
     - after, all and control
     - survivors after
   * - default
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20
     - the six of the testbench notes
   * - seed 1
     - 24 of 30, 18 of 20 (fail)
     - 28 of 30, 19 of 20
     - 8, 20, 101
   * - seed 2
     - 26 of 30, 18 of 20
     - 27 of 30, 18 of 20
     - 8, 9, 22, 101, 109

The runs after the change are ``--only mutants`` for each draw and
``--only bench,coverage`` (bench PASS, 99.9% of lines and 98.3% of
branches, 6.8 s for the twelve runs, ``symbol_cycles`` 25,190) on commit
4a178c7. A whole run on commit 0f9afb1, before this testbench change, was
stopped with its machine before it ended and is not recorded. The closing
run (run 017) is made on commit fb0ed8e, which holds this change.
