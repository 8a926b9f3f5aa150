011 SLVT clock tree and the ECO stage
=====================================

Commit 9a0e6d7 and later (RTL of e828591), ``make eco`` from synthesis on
four threads, eight in detailed routing. Synthesis gave 147,778 cells
(28,956 registers). The flow from synthesis to global routing took
10 min 5 s, the detailed route 29 s.

All figures from the flow's own timing, SS for setup and FF for hold, with
``scan_en`` free; the ECO stage times SS, TT and FF together on extracted
wires.

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
   * - placement, ideal clocks
     - -62.5
     - -911.5
     - -12.2
   * - tree built, SDC read again
     - -91.8
     - -10,231.5
     - -59.5
   * - after setup and hold repair
     - -10.8
     - -59.4
     - +5.0
   * - global route
     - -41.2
     - -1,418.4
     - -22.4
   * - after repair on routed wires
     - -7.1
     - -32.2
     - +4.5
   * - detailed route, extracted (ECO stage input)
     - +14.9
     - 0
     - +0.3
   * - after the ECO (hold margin 10 ps)
     - +14.9
     - 0
     - +10.2

The router left no violation before or after the ECO, and the antenna
check finds none (the technology LEF has no antenna rules). Global routing
ended with 4 tracks over on 4 gcell edges. ``make route-check`` on the ECO
reports::

    ok   flow:route_drc: 0 violations
    ok   flow:setup: WNS +14.9 ps, TNS 0.0 ps; worst at ss, u_lane[0].u_core.u_fft.out_data[27] to u_lane[0].u_core.u_clip.power_rows[11]
    ok   flow:hold: WNS +10.2 ps, TNS 0.0 ps; worst at ff, u_macs.u_coef_rf.entry[22][8] to u_macs.u_coef_rf.entry[86][7]

Vt mix (``scripts/vt_mix.py``): SLVT 17.4% after the tree, 30.1% after
repair at global route, 29.2% after the ECO (176,182 cells, fill and taps
left out), within the 35% limit.

CI (``.ci/run`` on a clean clone, commit of the CI change) passed in
21 min 31 s with sign-off's lock, design, bench, coverage and mutant checks.

Not run on this layout: the whole ``signoff run``, the clock insertion and
skew check on the extracted layout, ``make checks`` and ``make ci-routed``
on a clean clone. The picture of the routed layout was not drawn.
