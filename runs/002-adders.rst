002 Adder cells and hand-written arithmetic
===========================================

Run 001 showed the compressor rows of the multipliers built as chains of
``FAx1``. Synthesis now bars ``FAx1`` and rebuilds adders, products and
long chains that the RTL writes out by hand as its own sums
(``-rebuild {adders products chains}``), so that the rows become trees
whose shape follows the timing.

.. list-table::
   :header-rows: 1

   * - synthesis
     - cells
     - placed WNS (ps)
     - placed TNS (ps)
   * - as run 001
     - 131,487
     - -283.3
     - -276,821
   * - ``FAx1`` barred
     - 154,373
     - -181.0
     - -105,953
   * - ``FAx1`` barred, arithmetic rebuilt
     - 153,284
     - -153.4
     - -153,302

The lane RTL had changed a little between run 001 and these two, so the
first row is not an exact baseline. The worst path is still in the
twiddle multiplier, now about fourteen levels of XOR and majority gates
from a Booth digit to a compressor row (788 ps of arrival). The repair
stopped early: it judged a 1% gain in period worth only 1.2% of area, and
it took the clock for out of reach.
