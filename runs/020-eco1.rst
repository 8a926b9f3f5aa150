020 Functional ECO 1: LIMITED_TONES on release 1.0's layout
===========================================================

Commits 3bd5037 to 2ded069 (ECO flow and its fixes), RTL of release 1.0
with ``eco/rtl.patch``. Every ECO stage ran on a copy of release 1.0's
finished database (``build/flow/13_finish``, the DEF of run 019), and
sign-off's checks ran with ``--only`` on the ECO configuration
``signoff/cfr_eco1.toml``. The design review's rows 30 to 35 are the
findings of this run.

What the ECO changed
--------------------

Synthesis of the patched RTL with the frozen script gave 148,341 cells
against release 1.0's 147,778, and it numbers gates and nets afresh, so
the ECO takes only what changed. ``eco/cones.py`` simulated both netlists
on the same 8,192 random words per net and found what the plan's ECO
section describes::

    cones: 55 new registers, 18 changed registers, 463 cells to bring in, 261 boundary nets

The 18 changed registers are ``u_csr.rdata`` bits 0 to 8 and 16 to 24,
the fields of the new register. The 55 new ones are the counters and
holding registers of the budget unit (37) and ``LIMITED_TONES`` in the
status unit (18). Random words alone found only 9 of the 18 read bits,
since an address decode of ten bits is hit by about one word in 1,024, so
a register whose new data cone reads a new register also counts as
changed. On a first try the simulation read macro outputs as undriven and
marked all 256 of ``u_budget.cum_q`` as changed; macro pins now come from
the macros' LEF.

The patch placed the new cells around the held ones, swept the old read
multiplexer, and stitched the new flops into two chains::

    eco: 186254 cells held
    eco: 463 cells in, 138 cells swept
    eco: 29 new loads moved to nearer copies of their signals
    eco: 65 scan enables joined to the branches nearest them
    eco: u_budget's 37 new flops join the chain after u_budget.product[31]$_DFFE_PP_
    eco: u_status's 18 new flops join the chain after u_status.grid_discard_count[13]$_DFF_P_
    eco: 716 nets to route, 252 of them with wires cleared

Legalization moved 122 of the new cells up to 21 um from their start
places, because the rows near the register bank are full. Incremental
global routing left 15 gcell edges over the adjusted capacity, each with
free tracks, and 0.0% of the die over 100% (tightest at (88.9, 231.4) um,
beside the register bank); detailed routing ended with no violation.

.. image:: 020-eco.png

The picture marks the 464 cells of the patch. Most sit between lane 0's
logic and the west accumulators, under the register bank and the status
unit, where the read multiplexer was.

Before and after repair
-----------------------

The flow's own timing on extracted wires, SS for setup and FF for hold:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run 014)
     - ECO before repair
     - ECO after repair
   * - setup WNS (ps)
     - +18.4
     - -101.3 (``u_csr.rdata[4]``)
     - +10.5
   * - setup TNS (ps)
     - 0.0
     - -523.9
     - 0.0
   * - hold WNS (ps)
     - +10.0
     - +1.1 (a new flop's scan input)
     - +10.0 (release 1.0's register file paths)
   * - placed cells, fill left out
     - 186,254
     - 186,580
     - 186,659
   * - SLVT share (limit 35%)
     - 32.0%
     -
     - 32.0%
   * - utilization
     - 67.0%
     -
     - 67.1%

The worst path before repair was the register port's read address through
the new multiplexer into ``rdata`` (half of ``clk_cfg``'s period after the
port's 50% input delay). Repair added 79 cells: 46 hold buffers on the
new scan and counter paths and 33 setup buffers, and it resized some of
the patch's own cells. Against release 1.0's database, 543 cells were
added, 138 removed (the swept multiplexer and its hold buffers), and none
moved or resized.
Two rebuilds of the ECO into separate folders, synthesis included, gave the
same DEF at every stage.

Failures on the way
-------------------

The first patch joined the 65 new test enables to the ``scan_en`` port
net. Before repair, setup read -154.3 ps at ``u_seq.u_grid_mem[4]``'s
chip enable and -134 ps at the new clock gates' test enables, through the
root of the scan enable tree. The pins now join the branch of the nearest
scan flop that stays.

Its repair padded every endpoint of release 1.0 that read under the 10 ps
hold margin after the new extraction::

    [INFO RSZ-0032] Inserted 3335 hold buffers.

with 3,819 nets of the start changed. Repair now holds every start cell and
net but those the patch changed, and pads only the patch's paths.

New loads of the budget counters on ``symbol_start``'s flop output cost the
paths into ``u_budget.pref_shift`` 22 ps, and repair left them at -3.9 ps.
Each new load now takes the copy of its signal, behind the start's buffers
and inverter pairs, whose driver is nearest.

That change read every inverter as a buffer (the match returned the whole
cell kind), so of the 103 loads it moved, those behind an inverter sat on
the inverted signal. Sign-off found it::

    FAIL  equiv        5 of 6 items passed, 736 s
            fail registers: 73 of 29017 registers' next states differ from the synthesised netlist: u_budget.limited_count[0], ...
    ERROR power        0 of 1 items passed, 1191 s
            error run: the workload test=workload fails on the final netlist: BENCH FAIL, after: [30000] after power-on reset: register 0x010 expected 00000001 received 00000000

With the parity counted, 29 loads move, and the equivalence proof of the
repaired netlist against the patched RTL passed in 1 min::

    Verdict: EQUIVALENT (exit 0)
    equivalence: proved

Sign-off's checks with ``--only``
---------------------------------

On the fixed layout, ``--only logic,timing,layout,project`` passed frozen,
equiv, rtl, structure, crossings, size, placement, grid, electrical,
parasitics, corners and slack (42 of 42 items), and ``--only decks``
passed lvs. The frozen check's figures::

    PASS  frozen       6 of 6 items passed, 418 s
            note: placement: frozen.except allows 138 changes

It failed two more items, on its own ``rebuilt`` check (views committed from
the broken layout, since renewed) aside::

    FAIL  clocks       14 of 16 items passed, 2326 s
            fail slew/func/TT: 118.33 ps (at most 60), u_budget.limited_tones[6]$_DFFE_PP_/CLK; 28 of 29012 pins over
    figures: ... setup_slack_ns=0.016167 hold_slack_ns=0.008751 ...

The new clock gates were the synthesized ``ICGx1`` in RVT, which drove
their flops across a few rows too slowly; the patch now builds them as
``ICGx3`` in SLVT, the size that most gates of the start have after the
tree. Hold, +8.75 ps against release 1.0's +9.0 ps, was worst on
``u_seq.out_cycles[1]`` to ``u_status.symbol_count[12]``: the new
``LIMITED_TONES`` flops share that counter's clock gate, so its gated
clock arrived later, while repair held the counter's data net. Repair now
also pads the data and scan inputs of every start flop whose clock net
took new sinks, and aims at 11 ps of hold on the patch's paths. A first
try that gave the new flops a copy of the counter's gate instead loaded the
gate's own clock net and read +8.0 ps in the flow, so it was dropped. The project's checks of the ECO layout (``make
eco-checks``) passed scan shift (24 chains of 1,206 to 1,243 flops, 30,873
bits), Vt mix, utilization, the register file and clock gating (96.5%).
The whole sign-off is run 021.
