024 Release 1.2: ECO netlist as sign-off's reference, second whole sign-off
==========================================================================

Sign-off's synthesized reference of the ECO configuration became the ECO
netlist (commit db58ea7): release 1.0's synthesized netlist with the
ECO's own patch, 650 cells added, 29 pins reconnected and 148 cells swept.
The equivalence tool proved it equal to the patched RTL in 2.5 min (``make
eco-netlist-equivalence``, 3 min 26 s). Its bad input, a patch without
the ``clear_core_reset`` reconnection, gave no answer within the tool's
1,800 s budget, and the target failed with exit status 1: an unequal
netlist is reported as inconclusive rather than as a difference.

``signoff run signoff/cfr_eco2.toml --only equiv`` against run 022's ECO
layout then passed::

    PASS  equiv        6 of 6 items passed, 198 s

All 29,058 registers' next states, 114 outputs and 1,593 macro inputs were
proved, so the tool row of run 023 was removed.

Whole sign-off
--------------

``make signoff RECORD=1 SIGNOFF_THREADS=6`` in the checkout of run 023,
pulled to commit db58ea7; the layout stages were up to date (ECO DEF MD5
ccf85defb8769f178714417ccfdb1a9a). Memory in use peaked at 35.4 GB of
47. The run reported frozen (6 of 6, 1,303 s), equiv (6 of 6, 2,775 s),
slack (42 of 42), rtl (6,410 s), ir (10,770 s) and macros (11,031 s) as
passed, and one failure, clocks, 14 of 16 items at 9,661 s: slew in
``func`` and ``shift`` at TT read 75.421 ps at
``u_status.limited_held[1]$_DFF_P_/CLK`` against at most 60 ps, 3 of
29,053 clock pins over. It also passed rebuilt, lock, size, structure, design, bench, grid, coverage,
crossings, lvs, electrical, parasitics, corners, placement, power,
exceptions, constrained and sdc; antenna was N/A. Gatesim (on the ECO
netlist and on the final netlist), drc, mutants, levels, goals, faults and
the record had not reported when the machine was shut down after 3 h
32 min, so release 1.2 is not signed off by this run.

Clock slew
----------

The three pins over the limit are the new ungated status flops
``limited_held[0]`` (73.5 ps), ``limited_held[1]`` (75.4 ps) and
``limited_seen`` (74.1 ps). The ECO script had hung them on the clock
net of a clock gate, ``u_status.clockgate$_1``: an upper net of the tree,
buffered by the clock-tree stage for the gates that it drove then, not
for three more flops. The ECO's clock lines now take a kept cell of
the same unit and kind (commit fb85fc0): flops join a kept flop's leaf
net, gates a gate's net. Five lines moved: ``limited_held[0..1]`` and
``limited_seen`` to ``u_status.clear_core_reset``'s clock net,
``limited_second`` to ``u_budget.budget_busy``'s and ``slot_ready`` to
``u_seq.u_sched.abort_done``'s. The ECO's repair round then read setup
+7.4 ps and hold +10.0 ps; the new ECO DEF has MD5
44dbc329a9ce5c88d87558fe10db5035, and ``make eco-frozen-check`` still
passed. A ``--only`` run of clocks on it was cut off by the
same shutdown; the next whole sign-off is run 025.
