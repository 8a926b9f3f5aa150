027 Grid input rate and runs of grid_tready low
===============================================

``make grid-rate`` on commit 9748523's RTL and bench with the ECO patches
(release 1.2), and bench runs beside it with the same probe. No layout run.

The probe (``scripts/grid_rate.sv``) sits beside the bench's top and
reports, for each symbol, the cycles from its first beat taken to its last
(both counted), the cycles between with ``grid_tvalid`` high and
``grid_tready`` low, and the longest run of such cycles.

make grid-rate
--------------

``+test=backtoback`` (two symbols of the workload case, the second offered
while the first runs, one beat a cycle, ``out_tready`` high), both runs
``BENCH PASS``::

    LANES = 2: symbol 0 beats 2304 cycles 4526 low 2222 longest_low_run 4
    LANES = 2: symbol 1 beats 2304 cycles 4392 low 2088 longest_low_run 4
    LANES = 1: symbol 0 beats 2304 cycles 4209 low 1905 longest_low_run 3
    LANES = 1: symbol 1 beats 2304 cycles 4183 low 1879 longest_low_run 4

Other data
----------

The same probe on ``+test=saturation``, ``residual`` and ``budget`` with two
lanes and ``saturation`` with one lane gave the same counts as above for
every symbol (4,526 from idle and 4,392 behind another with two lanes,
4,209 from idle with one), as did ``workload`` and ``lanes`` at both lane
counts for their symbols from idle. All runs ended ``BENCH PASS``. The
counts agree with the RTL, whose reads, write-backs and holds follow the
schedule and not the data.

Pauses in the source
--------------------

``+test=stalls`` with two lanes (symbol 0 at one beat every second cycle,
symbol 1 with random gaps) gave a longest run of 3 and 4.

Bursts were run with an uncommitted copy of the bench's source that leaves
a fixed number of idle cycles before every burst of a fixed length; the
copy is not kept, since it changes the frozen bench. ``+test=backtoback``,
two lanes, all ``BENCH PASS``:

.. list-table::
   :header-rows: 1

   * - burst, idle cycles
     - cycles, symbol 0 and 1
     - longest run low, symbol 0 and 1
   * - 2, 1
     - 4,538 and 4,401
     - 4 and 4
   * - 4, 4
     - 6,289 and 6,330
     - 7 and 5
   * - 8, 3
     - 5,264 and 5,117
     - 5 and 5
   * - 16, 8
     - 5,648 and 5,667
     - 5 and 5

The longest run at one beat a cycle is not a bound: a source that pauses
between bursts meets runs up to 7 here. No bound was derived from the
slot schedule, the lanes' reads and the write buffers, so the interface
description sets none and gives the rate at one beat a cycle for each
lane count.
