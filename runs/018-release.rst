018 Release run on three threads (not ended)
============================================

Commit 1d6c580 (RTL of e828591, layout of run 014). ``make signoff
RELEASE=1 SIGNOFF_THREADS=3`` ran from a clean clone of the commit with an
empty build folder, alone on the machine but for one CI run, from 18:18
UTC. As in run 017, the run was meant as the closing run with the record
compared and as the release run in one. The flow rebuilt the layout in
about 11 minutes, and the finished DEF had the same MD5 as runs 014 and
017 (97e50c8b9e44577365ac285c811a87b0). The whole ``signoff run
signoff/cfr.toml -j 3 --release`` started at about 18:30.

The run did not end: the run was stopped when the session's machine
restarted, at about 22:40 UTC. There is no verdict, no record comparison
and no release. Nothing below is a SIGNOFF PASS.

Sign-off, as far as it ran
--------------------------

Each check that ended, in the order it ended (seconds from the start of
sign-off)::

    PASS  lock            0 s
    PASS  rebuilt         1 s
    PASS  size           96 s
    PASS  design         97 s
    N/A   antenna        the kit has no antenna rules
    N/A   frozen         the configuration freezes nothing
    PASS  structure     172 s
    PASS  equiv         868 s
    PASS  crossings     914 s
    PASS  lvs          2599 s
    PASS  placement    2602 s
    PASS  coverage     3552 s
    PASS  bench        3679 s
    PASS  rtl          4062 s
    PASS  power        4162 s
    PASS  grid
    PASS  ir
    PASS  electrical   6098 s
    PASS  parasitics   6108 s
    PASS  slack        6117 s
    PASS  corners      6120 s
    PASS  macros       8000 s
    PASS  gatesim
    PASS  exceptions
    PASS  constrained 13187 s
    PASS  clocks      13187 s
    PASS  sdc         13188 s

At 13,200 s (22:09 UTC), 25 checks had passed, none had failed, and the
two N/A had their reasons. The routing check had reported four of its
tiles, the drc check had judged 112 of its 185 windows, the mutants check
had most of its runs done, and goals and record wait on the rest.

Run 017 on two threads had judged 37 drc windows by 15,478 s, when its
routing check ended; this run had judged 112 by 13,200 s, with the
routing check still running. The times of grid, ir, gatesim and
exceptions were not noted. The machine's memory in use peaked at about
20 GB of 48 GB, so three threads leave room; four were not tried. At the rate of the last hour,
drc needed about 50 more minutes after the routing check, and the whole
run about 5 to 5.5 hours.

CI
--

``.ci/run`` on a clean clone of 1d6c580 with an empty HOME passed in
43 min 36 s (``ci: 11 passed, 0 failed``), beside the sign-off run. Its
views check gave the SS clock insertion at most 319.9 ps and the FF at
most 213.6 ps, 626 arcs within the 3.0 ps tolerance, and the
integration SDC of each mode equal to the signed-off one on 679 slacks.
