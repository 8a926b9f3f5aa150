Llanquihue-CFR design review
============================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second time later from the same two
documents. Each finding below is a failing case worked through the plan by
reading and arithmetic. The plan carries the fix of every finding, and the
last column names the test or run that shows it holds. Bench runs are named
by their plusargs (Llanquihue-CFR testbench, Runs). Rows marked "open"
have no passing test or run yet.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - 1
     - A forward transform reads its residual bit-reversed, so it cannot
       start in the slot that writes it, and two staggered lanes cannot end
       their MAC windows in one slot. The slot count is 19 per iteration,
       not 17, which put a symbol at 25,900 to 26,400 cycles before any
       stall.
     - serious
     - Explicit slot table with lane 1 one slot behind, budget step
       pipelined behind the last distortion, no stagger in the final pass.
       Slots of 16 + 512 cycles, the gap covering the engine and clipper
       pipeline (plan, Schedule).
     - ``model/schedule.py`` cycle count per symbol (25,185);
       ``+test=workload`` figure ``symbol_cycles`` (25,190) against the
       goal of 26,000.
   * - 2
     - A one-cycle stall of lane 0 puts a read and a write on one
       single-port accumulator macro in the same cycle and shifts its last
       in-band sample onto lane 1's first, so the MAC lanes get two samples
       in one cycle.
     - serious
     - One registered hold, decided a cycle ahead, freezes both lanes, the
       MAC lanes and the accumulator read-modify-write together.
     - ``+test=stalls +seed=1`` bit-exact with random holds; RTL
       assertions that the two lanes never give an in-band distortion
       sample in the same cycle and that no accumulator macro is read and
       written in one cycle.
   * - 3
     - Nine rounded halvings turn a residual under 512 LSB into 0 or 1,
       then 0 or 512 after the shift back, so a typical clip distortion of
       50 to 300 LSB is lost or inflated.
     - serious
     - Saturating residual gain of ``G`` bits before the forward
       transform and ``9 - G`` after it, ``G`` a register with a default
       of 5.
     - Model tests with single residual impulses of -300 and +5 LSB;
       ``+test=residual`` with small and full-scale residuals.
   * - 4
     - The cumulative error was never cleared between symbols, so symbol 2
       starts near every budget, and a symbol after a reset adds onto old
       sums or power-on contents.
     - serious
     - The first antenna of each iteration writes the current error, the
       first budget step of a symbol takes the cumulative error as zero,
       and the first iteration reads no distortion grid.
     - ``+test=workload`` (two symbols) and ``+test=reset_core`` (reset in
       mid-iteration, then a full symbol), both bit-exact.
   * - 5
     - At power-on every unit clock gate closes from the second edge, so
       flops behind it never see their synchronous reset, and
       ``grid_tready`` comes out unknown.
     - serious
     - Gate enables include the aligned reset and the test enable takes
       ``scan_en``, and the reset lasts at least three edges after the
       gates open.
     - The four-state reset simulation with every unit idle (no control
       output unknown after reset).
   * - 6
     - A ``clk_cfg`` flop samples every second ``clk`` edge, so two SEC-DED
       corrections in one cycle count as 0 or 1, a one-cycle flag is lost
       half the time, and a one-cycle command acts twice.
     - serious
     - Counters, sticky status and the symbol cycle count live in ``clk``
       and are read as levels. Commands are toggles edge-detected in
       ``clk``.
     - ``+test=secded`` (two errors in one cycle, on odd and even ``clk``
       edges); ``+test=regs`` (every command and counter).
   * - 7
     - After a reset in mid-symbol the next grid beat is taken as antenna
       0, and a coefficient set is taken from its middle with the users
       rotated, while the bank reports the old slot state.
     - serious
     - Streams discard to the next ``tlast`` after a reset when software
       says the source is mid-packet, framing errors discard with a status
       bit, the loader owns the slot state, the core-reset bit stops new
       symbols, and the cut output packet is documented.
     - ``+test=reset_core`` and ``+test=reset_cfg``, each in mid-traffic
       on every stream with an access in the first cycle after release.
   * - 8
     - With no acceptance rule, the next symbol's first beat overwrites the
       working grid that the second iteration still needs, or waits long
       enough to miss 26,000 cycles.
     - minor
     - The next symbol's first beat is accepted once the final pass has
       read the last grid word of the current one.
     - ``+test=backtoback`` bit-exact; ``+test=workload`` figure.
   * - 9
     - The budget unit needs 16 squarers and 8 multipliers, and the fixed
       flops alone take 4,600 um2, so the cells need about 14,500 um2, and
       hold buffers at 1,574 macro inputs are in no budget.
     - minor
     - Budget unit at 17,000 cells, about 92,000 in all, up to 8,000 hold
       buffers after layout, core about 320 by 213 um.
     - Cell count by unit at the first synthesis (run 001: 131,487 cells,
       149,895 after the adders were rebuilt, far above the estimate);
       utilization 64.6% on the placed design (run 006).
   * - 10
     - The 256x128 macros have all pins on one vertical edge, so they
       cannot face a MAC array below them, and a north row of five macros
       leaves the lanes about 11 um.
     - minor
     - Accumulator pairs stacked on either side of the MAC array with pins
       facing it, the coefficient memory at the north edge, channel widths
       derived from pins and hold buffers.
     - The floorplan script (run 006) and the congestion map of the placed
       design (run 007): no gcell edge over the adjusted capacity, the
       tightest spot (121%) between the two west accumulator memories, and
       no hot spot in the channels between the grid memories or beside the
       delay memories. Global routing of run 012 ended with 4 gcell edges
       one track over the adjusted capacity, each with free tracks left,
       and detailed routing with no violation.
   * - 11
     - With ``scan_en`` held at 1 the timer passes no edge through a
       gate's test enable, so shift-mode hold repair never sees the gated
       flops.
     - minor
     - The flow repairs hold with ``scan_en`` left free.
     - Sign-off's slack check on the routed layout of run 012: hold in
       mode ``shift`` at FF +8.8 ps (as in ``func``), setup at SS
       +547.5 ps in ``shift`` and +10.8 ps in ``func``; the scan shift
       simulation of every chain on the routed netlist (``make checks
       STAGE=13_finish``) passes.
   * - 12
     - The next symbol's first coefficients are loaded from the old slot
       before the swap at that symbol's start.
     - minor
     - Slots swap only at a symbol start, and the first antennas' entries
       load after the swap.
     - ``+test=swap`` with a set arriving in the last few thousand cycles
       of a symbol.
   * - 13
     - ``clk`` and ``clk_cfg`` share no tree, so a short ``clk_cfg`` tree
       leaves about 100 ps of hold to pad on every crossing bit.
     - minor
     - ``clk_cfg`` balanced to ``clk`` within 60 ps at the registers that
       exchange data.
     - The insertion and skew script on the routed database of run 012
       (``make clock-check-routed``): the skew between ``clk`` and
       ``clk_cfg`` at the registers that exchange data is at most 40.1 ps
       (SS, 848 paths from ``clk_cfg`` to ``clk``; 31.5 ps over the 111
       paths the other way), 28.0 ps at FF and 16.5 ps at TT.
   * - 14
     - A first-pass read of the distortion grid would decode random
       contents and count false SEC-DED errors.
     - minor
     - The first iteration reads no distortion grid.
     - ``+test=workload`` reads the SEC-DED and discard counters at 0 at
       its end; sign-off's gatesim check runs it on the synthesized and the
       final netlist from three random starts and from all ones, and passed on both
       (run 012: 24 of 24 items). A trial run
       of the same test on the routed netlist of run 012, with every flop
       and memory word random, passed from four starts and failed on
       ``SEC_COUNT`` with bit 0 of every grid word flipped after the grid
       was written; that trial was not kept, as it repeats the sign-off
       check.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - 15
     - A reset asserted 20 ps before a ``clk`` edge reaches the ready and
       valid masks at once through the synchronizer, so a neighbour not in
       reset samples a handshake that changes inside its setup window.
     - serious
     - Two more flops after each synchronizer, so assertion is aligned to
       the clock; every synchronous reset, gate override and mask is driven
       from the last one.
     - Every bench run checks that no handshake output changes between
       clock edges; ``+test=reset_core`` and ``+test=reset_cfg`` assert
       each reset a quarter period after an edge.
   * - 16
     - After ``rst_n`` alone the core's edge detector returns to 0 while
       the bank's toggle stays at 1, so the core sees a new command (for
       example a clear of the core-reset bit), and ``rst_cfg_n`` alone does
       the reverse.
     - serious
     - While either domain is in reset, the edge detectors load the
       present toggle values.
     - ``+test=reset_core`` and ``+test=reset_cfg`` with every toggle at
       1 before the reset.
   * - 17
     - After a reset that fell between packets, discarding up to the next
       ``tlast`` throws away the first complete coefficient set and
       symbol, and the plan did not say what a symbol does with no set.
     - serious
     - The clear command states per stream whether its source is
       mid-packet, and only such a stream discards. A symbol waits for a
       complete set.
     - ``+test=reset_core`` with ``RESUME`` set and clear.
   * - 18
     - With a grid source at one beat every second cycle, lane 0 reaches
       antenna 2 before it is loaded and reads the previous symbol's words,
       whose SEC-DED codes are valid.
     - serious
     - A loaded flag per antenna; in the first iteration both lanes wait
       at a slot boundary until every antenna read in that slot is
       written.
     - ``+test=stalls +seed=1`` with the grid source at one beat every
       second cycle for a whole symbol, bit-exact.
   * - 19
     - The macro is timed with ``clk`` and ``clk_cfg`` aligned at its ports,
       and the chip can deliver ``clk_cfg`` 40 ps late, which fails a hold
       path closed at zero slack, while both levels sign off clean.
     - serious
     - The integration notes limit the skew between the two clock ports to
       30 ps, and the constraints add 30 ps of uncertainty to every path
       between the clocks in both directions.
     - The constraints (``clk`` to ``clk_cfg`` uncertainty) and sign-off
       timing in mode ``func``.

Closure findings
----------------

Findings from reading the layout and sign-off runs 012 and 013 of the runs
table, each with its cause as measured and the run that shows the fix or
the reason it stands.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - 20
     - Global routing ended with 7 gcell edges over the adjusted capacity
       at the north end of ``u_macs.u_acc_cur[0]`` and the core edge above
       it (4 in run 012), and detailed routing started anyway. The
       accumulators and the coefficient memory stood flush with the north
       core edge (top at 239.76 um, core edge at 240.03 um) and the
       register port's pins were spread over the top of ``u_acc_cur[0]``,
       so about 100 nets crossed the macro where only M6 and the 2.4 um of
       the margin carry horizontal wires, and met the macro's own pin
       escapes at its east corner.
     - minor
     - The north memories stand 2.16 um below the core edge, and north and
       south pins keep clear of any memory within 14 um of their edge and
       of its pin halo (plan, Floorplan). Either change alone left 4 and 1
       edges; both together leave none.
     - Run 014: global routing ends with no overflow; congestion maps
       before and after.
   * - 21
     - The SLVT share moved from 29.2% (run 012) to 22.0% (run 013) and the
       placed WNS with ideal clocks from -33.7 ps (run 010) to -62.5 ps
       (run 011) with unchanged settings.
     - minor
     - Measured, not a thread count or order effect: rebuilds at 4 and 8
       threads gave the same DEF at every stage. The SLVT share moved with
       the register file grid, which changes placement repair from its
       first buffering step (repair reads the supply rails); the WNS moved
       with the scan stitch change between the two runs (one chain's last
       two flops swapped), which changes the first repair step. The flow's
       thread count is pinned at 8 all the same (plan, Flow).
     - Run 014: rebuilds of runs 012, 010 and 011 reproduce their
       figures; two rebuilds of the closing layout from empty folders give
       the same DEF at every stage.
   * - 22
     - ``make signoff`` always passed ``--record``, so the record check was
       N/A in run 013 and no rebuild had been compared with the committed
       figures.
     - serious
     - A plain ``make signoff`` compares; ``RECORD=1`` records.
     - Run 019: ``make signoff RELEASE=1`` ran ``signoff run
       signoff/cfr.toml -j 3 --release``, without ``--record``, and the
       record check compared the 14 figures that run 015 recorded and
       passed (runs 017 and 018 did not end).
   * - 23
     - Setup margin at SS was +7.6 ps in sign-off of run 013, and the flow's
       figure fell by 11 ps when the register files got their own M7, M6
       and M5 straps, on lane 1's FFT path beside them.
     - minor
     - Measured, no change to the grid: the worst 20 SS paths of run 013
       were register-to-register inside the lanes' FFT and clipper (and
       two port paths), none through a memory, with 0.5 to 2% of their
       delay in wires; lane 1's worst FFT path lay about 48 um from the
       nearest register file, out of reach of its straps. The fall came
       from placement repair taking another course (finding 21).
     - Run 014: worst 20 SS paths of the closing layout, worst +18.4 ps in
       the flow, none through a memory, wire share at most 5.4%.
   * - 24
     - The insertion and skew script (``make clock-check-routed``) had
       never failed on a broken input of its own.
     - minor
     - ``make clock-check-bad``, a prerequisite of
       ``clock-check-routed``: a copy of the routed database with ``clk``'s
       largest leaf buffer moved 153.7 um from its sinks and its nets
       routed again must fail.
     - Run 014: the broken copy misses SS insertion (433.6 ps) and skew
       (139.7 ps); the closing layout passes.
   * - 25
     - ``scripts/clock_tree.py`` named the layout tool's command in a
       default.
     - minor
     - The command comes from the tools include, and ``--layout`` is
       required.
     - Run 014: ``make clock-check-routed``.
   * - 26
     - The plan's sizing section gave ``LANES`` but not the size that
       synthesis gave, and the README's cell row did not give the size
       check's real bound.
     - minor
     - The plan states the synthesized count by unit at ``LANES = 2``
       (147,778 cells against the 84,000 estimate), why one lane does not
       serve (45,249 cycles a symbol against the 26,000-cycle goal), and
       derives the outline from it; the README gives the bound of 1.5
       times 168,000.
     - Plan, Sizing and Floorplan; README, targets.

Release 1.1 findings
--------------------

Findings from reading release 1.0 and from building the functional ECO of
release 1.1 on its layout (runs 020 and 021 of the runs table).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - 27
     - The edge stimulus of the bench's ``budget`` run had been chosen by a
       search that the project did not keep, so nobody could show where the
       constants came from or redo the choice.
     - minor
     - ``model/budget_edge.py`` searches the edges again from the criteria
       of the testbench notes in a stated order and proves that every
       committed constant meets every criterion. Its first hits are other
       values: the constants rank 307th of 5,033 hits for user 0 and
       13,440th of 46,335 coefficients on the second edge's tone, and the
       second edge's tone is not reached in the search's order. The
       original choice therefore stays unexplained beyond the criteria.
     - ``make budget-edge-check`` (search against the committed result
       and the bench's constants) and ``make budget-edge-check-bad`` (two
       doctored benches fail), both in CI.
   * - 28
     - The design description gave the bench 9 s, and the twelve runs took
       up to 9.5 s beside a sign-off run.
     - minor
     - Six passes of sign-off's bench check on the shared machine took
       7.5 to 12.6 s, with no link to the load average, so the figure is
       15 s, about 20% above the worst pass and far below the 40 s that
       sign-off allows.
     - Sign-off's bench check, ``rtl_simulation_s`` (runs 020 and 021).
   * - 29
     - The search of finding 27 showed that user 2's edge in the ``budget``
       run catches a Q term clamped to any value but -32767 to -32580: a
       clamp that stops up to 188 short of -32768 still passes scale 7.
     - minor
     - None in release 1.1: the bench is frozen with release 1.0, and the
       clamp is also covered bit-exactly by the ``saturation`` run.
     - Open for the bench.
   * - 30
     - The first ECO joined the new flops' scan enables and the new clock
       gates' test enables to the ``scan_en`` port net. The extra loads at
       the root of its buffer tree put setup at -154 ps on a grid memory's
       chip enable before repair.
     - serious
     - Each new test enable joins the ``scan_en`` branch of the nearest
       scan flop that stays.
     - Run 020: worst setup before repair -104 ps, on a read of the
       register bank, none through ``scan_en``.
   * - 31
     - The first ECO's repair padded 3,335 hold endpoints of release 1.0
       that a new extraction read a few tenths of a picosecond under the
       10 ps margin, and so rerouted 3,819 nets of the start.
     - serious
     - Repair holds every start cell and every start net but those whose
       pins the patch changed (``dont_touch``), so only the patch's paths
       are padded.
     - Run 020: no hold buffer outside the patch's nets, 0 start cells
       moved or resized.
   * - 32
     - New loads of the budget counters on ``symbol_start``'s flop output
       took the path to ``u_budget.pref_shift`` from +18 ps to -3.9 ps
       after repair.
     - minor
     - A new load on a signal of the start takes the copy of the signal,
       behind the start's buffers and inverter pairs, whose driver stands
       nearest to it.
     - Run 020: setup +10.3 ps in the flow after the ECO.
   * - 33
     - Taking those copies, the patch read every inverter as a buffer, so
       29 of the new loads sat on the inverted signal. Sign-off's equiv
       found 73 registers differing from the resynthesized netlist, and
       the workload read ``STATUS`` as 0 after reset on the final netlist.
     - serious
     - The copy's parity counts each inverter.
     - Runs 020 and 021: the equivalence proof of the ECO netlist against
       the patched RTL and sign-off's equiv pass.
   * - 34
     - The new clock gates came from synthesis as ``ICGx1`` in RVT and drove
       their flops, a few rows away after legalization, at 118 ps of clock
       slew at TT against sign-off's 60 ps.
     - serious
     - The patch builds new gates as ``ICGx3`` in SLVT, the size of most
       gates of the start after the tree.
     - Run 021: sign-off's clocks check.
   * - 35
     - Two new ``LIMITED_TONES`` flops share ``u_status.symbol_count``'s
       clock gate, so that gated clock arrived later, and sign-off read hold
       +8.75 ps into ``symbol_count[12]`` against release 1.0's +9.0 ps
       while repair held the counter's data net.
     - minor
     - Repair also pads the data and scan inputs of every start flop whose
       clock net took new sinks, and aims at 11 ps on the patch's paths. A
       copy of the gate for the new flops was tried and dropped: it loaded
       the gate's own clock net and read +8.0 ps in the flow.
     - Run 021: sign-off's hold slack at FF.

Release 1.2 findings
--------------------

Faults of release 1.1 found by simulation and by reading its flow, and
findings from building the ECO of release 1.2 (runs 022 to 026 of the
runs table).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - 36
     - Two lanes, symbol 0 with no tone limited and symbol 1 right behind
       it with every tone limited, ``out_tready`` low for 40,000 cycles with
       1 to 3 beats of symbol 0 left: after symbol 0, ``LIMITED_TONES``
       read 0x01200120, symbol 1's counts. The plan had argued that the
       budget unit's output holds until after the previous symbol's last
       beat, but the next symbol can finish both iterations while that
       beat waits in the output FIFO.
     - serious
     - The status unit queues each pair of counts in two entries from the
       budget unit's toggle to ``symbol_done``. Assertions check that a
       ``symbol_done`` always finds a pair and that no third pair arrives.
     - ``limited_hold`` in ``+test=idle,limited_hold``; run 022.
   * - 37
     - ``clear_core_reset`` while ``core_reset`` was clear, with ``RESUME``
       bit 1 set and the coefficient stream idle, made the loader discard
       the next set, so the following symbol waited for ever; mid-set it
       restarted the beat count and the set was dropped as a framing error.
     - serious
     - The status unit issues the pulse only while ``core_reset`` is set,
       so no unit acts on it afterwards. Repairing the loader itself put
       seven levels of new logic behind ``coef_tlast`` and missed setup by
       162 ps after the ECO's repair.
     - ``stray_clear`` in ``+test=backtoback,stray_clear``; run 022.
   * - 38
     - A grid beat 2,304 without ``grid_tlast`` taken in the first cycle of
       a first-iteration slot's gap fired the feeds' assertion "lane queue
       empty when the lane needed a sample": the schedule started the gap
       on the loaded count, which the framing error then cleared before
       the feeds tested it.
     - minor
     - The feeds start a slot's reads on a registered pulse of the
       schedule's own decision (``slot_ready``); the abort at the next slot
       start discards the slot as before.
     - ``slot_framing`` in ``+test=secded,slot_framing``; run 022.
   * - 39
     - With one lane, ``SYMBOL_CYCLES`` read 46,205 against the plan's
       45,249: ``ITER_SLOTS = 2 * N + 3`` gave an empty 35th slot.
     - minor
     - ``2 * N + LANES + 1``; the two-lane netlist does not change.
     - ``lanes`` by ``make eco-bench-one-lane`` (45,209 cycles), in CI.
   * - 40
     - The frozen clock-tree script carried a loop that delayed the
       coefficient gate by ``coef_gate_delay`` stages, a setting of 0,
       under a comment that no longer held.
     - minor
     - The locked script and settings have neither; the rebuilt finished
       DEF keeps run 019's MD5.
     - Run 022.
   * - 41
     - The ECO's cone finder stopped on registers whose inferred clock gate
       took a new enable.
     - minor
     - The new enable goes to the layout's gate of the same registers, and
       the finder refuses gates whose registers differ.
     - Run 022: the equivalence proof of the ECO netlist and sign-off's
       equiv (run 023).
   * - 42
     - New clock gates and flops on a leaf net of the status unit delayed
       the gate of ``symbol_count`` behind it, and the flow read +1.2 ps of
       hold on a scan path of release 1.0 that repair held.
     - minor
     - Repair frees the data and scan nets of flops one clock gate below
       a clock net that took new sinks.
     - Run 022: hold +10.0 ps in the flow; sign-off's hold in run 023.
   * - 43
     - With the new tests in ``cfr_tb`` the bench top was no longer folded
       into Verilator's root, and its long process compiled at ``-O1`` for
       over 40 minutes, which sign-off's bench, coverage and mutant checks
       would each repeat.
     - minor
     - The four tests sit in a module of their own, ``cfr_tb_repair``, and
       call ``cfr_tb``'s tasks.
     - Run 022: sign-off's bench check in 398 s with the build.
   * - 44
     - Where an error sum, the cumulative error or the grid update
       saturates, the budget test works on the saturated error, so a grid
       near full scale can put a user's error on the grid that goes out
       over the budget while the output stays bit-exact with the model.
       The README and the plan promised every user's error within the
       budget.
     - minor
     - The plan's Budget check section states that the test bounds the
       error wherever no error sum, cumulative error or grid update
       saturates, and the README and plan qualify their first paragraphs.
     - None: a document change.
   * - 45
     - A review of the plan's section Release 1.2 ECO found its four claims
       to hold, but the interface said that a symbol aborted by a reset of
       ``clk`` leaves ``LIMITED_TONES`` unchanged, while its Reset
       behaviour section, the plan and the RTL clear the register to 0.
     - minor
     - The sentence names only a symbol discarded after a framing error.
       No bench run offers a third symbol behind held output beats, so the
       queue's two-entry bound rests on the plan's argument and the status
       unit's assertions (release notes).
     - ``reset_core`` and ``limited`` read ``LIMITED_TONES`` as 0 after
       ``rst_n``.
   * - 46
     - Sign-off's equiv check left ``u_budget.user[3].u_user.low_carry[1]``
       undecided at its solver's limit between the resynthesized netlist
       and the ECO layout, whose budget logic is release 1.0's. Any
       resynthesis of a changed RTL rebuilds that carry-save logic in
       another structure.
     - minor
     - The ECO configuration's synthesized reference is the ECO netlist:
       release 1.0's synthesized netlist with the ECO's own patch (plan,
       Release 1.2 ECO).
     - ``make eco-netlist-equivalence`` (in CI) proves the ECO netlist
       equal to the patched RTL; sign-off's equiv then proved all 29,058
       next states against the layout (run 024).
   * - 47
     - Three new ungated status flops read 75.4 ps of clock slew at TT
       against 60 in sign-off's clocks check: the ECO had hung them on the
       clock net of a clock gate, an upper net of the tree.
     - minor
     - A new flop's clock pin joins the leaf net of a kept flop of its
       unit, and a new gate the net of a kept gate (plan, Release 1.2
       ECO).
     - Run 025: sign-off's clocks check, 29.3 ps at TT.
   * - 48
     - Nine new status clock gates on one leaf buffer, sized by the tree for
       the unit's three gates, put their flops 30 ps behind the latest sink:
       clock skew 73.7 ps at SS against 60 in the project's clock check,
       which sign-off's clocks check does not measure.
     - major
     - New gates that would be more than half a leaf net's kept loads take a
       clock buffer of their own on that leaf buffer's input net (plan,
       Release 1.2 ECO).
     - ``make eco-clock-check``: 49.4 ps at SS on the ECO layout of run
       026.
   * - 49
     - ``make eco-clock-check`` ran the flow's clock check rule in the ECO's
       folder, whose prerequisite took the flow's stage rules there: it
       synthesized the frozen RTL into ``build/eco`` and began to rebuild
       release 1.0's layout over the ECO's.
     - major
     - The ECO target calls the clock check's script on ``build/eco``
       itself, after the failing copy with a moved leaf buffer.
     - Run 026: ``make eco-clock-check`` after the whole sign-off.
   * - 50
     - The interface gave the longest run of ``grid_tready`` low cycles that a
       source at one beat a cycle meets (4) in the words of a bound. A
       source that pauses between bursts meets longer runs (7 with bursts
       of 4 beats after 4 idle cycles), and no bound follows from the
       design without an analysis of the lanes' reads and write buffers.
     - minor
     - The interface sets no bound on the run and gives the rate at one
       beat a cycle for each lane count, as a property of the schedule.
       Open: no bound on the run length is derived.
     - Run 027: ``make grid-rate`` and the burst runs.
