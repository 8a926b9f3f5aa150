022 Release 1.2 ECO: LIMITED_TONES and four RTL repairs on release 1.0's layout
==============================================================================

Commits 2b5b531 to 258a929, RTL of release 1.0 with ``eco/rtl.patch`` and
``eco/rtl_repair.patch``. Release 1.0 was first rebuilt from its frozen
RTL with the locked clock-tree script, which no longer carries the
coefficient gate's delay loop (it ran for 0 stages). The finished DEF kept
run 019's MD5, 97e50c8b9e44577365ac285c811a87b0. Every ECO stage then ran
on that database as in run 020, and sign-off's checks ran with ``--only``
on the new configuration ``signoff/cfr_eco2.toml``.

The repairs
-----------

.. list-table::
   :header-rows: 1

   * - fault
     - cause
     - repair
   * - ``LIMITED_TONES`` read 0x01200120 (symbol 1's counts) after symbol
       0 when symbol 0's last beats waited 40,000 cycles at the output
     - the budget unit's output is overwritten when the next symbol's
       second iteration ends, which can come before the previous
       symbol's ``symbol_done`` under backpressure
     - the status unit queues the counts in two entries from a toggle of
       the budget unit to ``symbol_done``
   * - ``clear_core_reset`` with ``core_reset`` clear made the coefficient
       loader discard a set or restart its beat count
     - the loader acts on every pulse
     - the status unit issues the pulse only while ``core_reset`` is set
   * - "lane queue empty when the lane needed a sample" on a framing error
       taken in the first cycle of a slot's gap
     - the schedule started the gap on the loaded count of that cycle, the
       feeds tested the count a cycle later, after the error had cleared
       it
     - the feeds start the slot's reads on a registered pulse of the
       schedule's own decision (``slot_ready``)
   * - 46,205 cycles a symbol with one lane, against about 45,200
     - ``ITER_SLOTS = 2 * N + 3`` gives one lane an empty 35th slot
     - ``2 * N + LANES + 1``: 19 and 34 slots, 45,209 cycles, the two-lane
       netlist unchanged

Three ECO tries
---------------

The first try repaired the loader itself (``clear_core_reset &
core_reset`` in its discard and beat count logic). That changed 9 beat
count bits, ``discarding`` and the enable of two inferred clock gates, and
the cone finder stopped, because it did not handle a changed clock gate
enable::

    u_coef.beat_count[0]$_DFFE_PP_: its clock gate enable changed, which this patch does not handle

``eco/cones.py`` now gives a changed enable to the layout's clock gate of
the same registers, and refuses the case where the registers behind the
gates differ. With that the patch brought in 715 cells, but the new cones of
``discarding`` and the gate enables start at ``coef_tlast`` and
``coef_tvalid``, which the input budget leaves 339 ps, and the
resynthesized cone had seven levels after the port's held buffers::

    coef_tlast (in) ... u_coef.eco__0865_/Y (AO21x2_ASAP7_75t_R) 63.5 ... u_coef.eco__1163_/Y (AO32x1_ASAP7_75t_R) 72.4 ...
    -162.4   slack (VIOLATED)   u_coef.discarding$_DFFE_PP_/D after repair

The second try moved the repair to the source of the pulse, one register
of the status unit, so that no port cone changes. It met setup, but the
flow's own hold was +1.2 ps on a scan path of release 1.0,
``u_seq.out_cycles[0]`` to ``u_status.symbol_count[9]/SI``. The capture
clock arrives later because nine new clock gates and three flops of the
status unit hang on the leaf net ``clknet_leaf_6_clk``, in front of the
gate of ``symbol_count``. Repair had freed the data and scan nets of flops
on a clock net that took new sinks, but not of those one gate further
down. It now frees those too, and the third try ended with the margins
met.

.. list-table::
   :header-rows: 1

   * - figure (flow, extracted, SS setup, FF hold)
     - try 1
     - try 2
     - try 3
   * - cells in, cells swept
     - 715, 193
     - 652, 163
     - 652, 163
   * - setup WNS before repair (ps)
     - -307.3
     - -78.6
     - -78.6
   * - setup WNS after repair (ps)
     - -162.4 (3 ends)
     - +9.4
     - +9.4
   * - hold WNS after repair (ps)
     - +2.1
     - +1.2
     - +10.0
   * - hold buffers
     - 110
     - 108
     - 138

The third try's cones::

    cones: 96 new registers, 51 changed registers, 650 cells to bring in, 365 boundary nets
    eco: 650 cells in, 163 cells swept
    eco: u_budget's 38 new flops join the chain after u_budget.tone[1][0]$_DFFE_PP_
    eco: u_seq's 1 new flops join the chain after u_status.grid_discard_count[15]$_DFF_P_
    eco: u_status's 57 new flops join the chain after u_seq.u_sched.final_done$_DFF_P_
    eco: 983 nets to route, 331 of them with wires cleared

The 51 changed registers are the 18 read bits of the register bank,
``u_status.clear_core_reset``, and in each feed ``pend``, ``active`` and
the 14 registers behind the three clock gates whose enables read the new
``slot_ready``. Legalization moved 165 new cells up to 13.1 um from their
start places. Incremental global routing left 25 gcell edges over the
adjusted capacity, all with free tracks (tightest at (88.9, 231.4) um,
beside the register bank), and detailed routing ended with no violation.
The finished DEF's MD5 is ccf85defb8769f178714417ccfdb1a9a.

.. image:: 022-eco.png

The picture marks the 652 cells of the patch. Most sit in the north-west,
between the register bank and the status unit, where the read multiplexer
and the status counters are.

Checks of the third try
-----------------------

- ``make eco-route-check``: 0 router violations, setup +9.4 ps, hold
  +10.0 ps, no miss.
- ``make eco-frozen-check``: the 163 swept cells match the except list,
  and the copy without its first name fails.
- ``make eco-equivalence``: the repaired netlist equals the patched RTL
  (EQUIVALENT, exit 0).
- ``make eco-early``: lock, placement, exceptions, constrained and sdc
  passed (11 minutes, most of it in the constraint checks).
- Sign-off ``--only lock,design,bench`` on the patched bench: every run
  passed, 398 s with the build.

The bench
---------

The four new tests were written from the interface description and the
fault reports, apart from the RTL changes. Each failed on the RTL of
release 1.1 and passes on the repaired RTL (the simulator, one run each):

.. list-table::
   :header-rows: 1

   * - test (run)
     - release 1.1 RTL
     - repaired RTL
   * - ``limited_hold`` (``+test=idle,limited_hold``)
     - ``symbol 0: LIMITED_TONES 01200120, expected 00000000``
     - pass
   * - ``stray_clear`` (``+test=backtoback,stray_clear``)
     - ``STATUS 00000000 after set 0``, ``COEF_DISCARD`` 0x180, then the
       watchdog
     - pass
   * - ``slot_framing`` (``+test=secded,slot_framing``)
     - ``cfr_seq_feed.v:401: lane queue empty when the lane needed a
       sample``, 150 times
     - pass
   * - ``lanes`` (``make eco-bench-one-lane``)
     - ``lanes: 46205 cycles with LANES = 1, 45249 in the model's
       schedule``, BENCH FAIL
     - ``FIGURE lanes 1 symbol_cycles 45209``, BENCH PASS

In the simulator a failed RTL assertion does not change the bench's last
line, so ``slot_framing`` fails there through the exit status; in
sign-off's bench an ``$error`` fails the run. The lane count of the
``lanes`` run comes from the define ``CFR_LANES``, because sign-off's
design check refused a bench that overrides the design's parameter.

With the four tests in ``cfr_tb`` the bench top was no longer folded into
Verilator's root. Its one long process (388,000 lines of C++) then
compiled at ``-O1`` and had not finished after 40 minutes, where release
1.1's bench compiles its long process in the root without optimization in
about 2.5 minutes. In a module of their own (``cfr_tb_repair``), called
through ``cfr_tb``'s tasks, the top is folded again.

The same runs measured the grid input for the interface description:
``grid_tready`` was low for at most 4 cycles in a row during a symbol's
own first iteration and 1 during the previous symbol's final pass. 2,304
beats offered one a cycle took 4,526 cycles from idle (4,308 of them in the
first iteration, 2,150 with ``grid_tready`` low) and 4,392 behind another
symbol.

Sign-off ``--only coverage,mutants`` on the patched RTL and bench passed:
99.9% of lines and 98.3% of branches, 26 of 30 mutants caught over all
modules and 18 of 20 in control logic. The six survivors are those that
the bench notes keep (the five of release 1.0 and lane 0's ``p3_group``,
a constant with two lanes)::

    PASS  coverage     3 of 3 items passed, 967 s
    PASS  mutants      2 of 2 items passed, 1724 s
            note: survivor 109 (control): ... cfr_seq_feed.v:140: the value after 'if (advance) begin' stuck at 0, in the logic of u_seq.g_lane[0].u_feed.p3_group

Run 023 rebuilt this ECO from a clean checkout to the same finished DEF
(MD5 ccf85def...), so two builds in separate folders agree.
