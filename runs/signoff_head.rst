Run at 3fafd59: the trunk-first flow, uninterrupted
====================================================

``make signoff SIGNOFF_ARGS=--record`` from a clean clone of ``3fafd59``
with an empty build folder, from 03:47 to 07:04 for the sign-off and about
07:12 for the own checks (15 cores; 12 threads for routing, 8 for the
sign-off, 4 for the other stages; trials ran beside it from 03:48 and the
next run from 04:46). It ended in ``SIGNOFF PASS``. It is the first uninterrupted
run of the flow that routes the clock trunk first and ends with the
threshold-voltage swap stage ``eco_swaps``: the run of runs/signoff_trunk_first
began at ``11efc16`` and was taken on at ``eec7564`` from its last ECO
stage. The flow and RTL of ``3fafd59`` equal those of ``eec7564``.

Sign-off's own lines::

   PASS  lock, size, structure, bench, design, placement, coverage, equiv,
         grid, lvs, crossings, gatesim, electrical, parasitics, slack,
         corners, power, rtl, drc, mutants, macros, exceptions, clocks,
         constrained, sdc, ir, routing, goals
   SIGNOFF PASS l1d: 28 passed; not applicable: frozen, antenna, rebuilt,
         levels, faults, record

The record it wrote (``runs/signoff.csv``) is the same file, byte for
byte, as the one of the resumed run in runs/signoff_trunk_first, and the
worst-path excerpt (``signoff_head_paths.txt``) is the same as that run's
but for its header: with the thread counts fixed, every stage repeated its
result. The figures are therefore those of that run's second part:

.. list-table::
   :header-rows: 1

   * - Figure
     - this run
   * - setup at SS, TT, FF
     - +3.9, +147.2, +224.4 ps (worst at SS ``u_core.query_set[13]`` to
       ``u_core.u_lookup.line_dirty[88][1]``)
   * - hold at SS, TT, FF
     - +31.3, +16.3, +8.3 ps
   * - data pins over 70 ps (worst, SS)
     - 0 (68.5 ps)
   * - clock slew at TT, port-register skew at SS
     - 37.7 ps, 32.8 ps
   * - IR drop, power
     - 1.50%, 63.5 mW
   * - cells, wire
     - 99,152, 700,790 um
   * - dirty-miss rate (bench)
     - 0.145 lines a cycle
   * - mutants caught
     - 29 of 30, 18 of 20 control (survivors 3, 100, 105; runs/bench_first)
   * - trunk nets at 95% on M5 to M7 (own check)
     - 224 of 245, 98.5% of 6,167.8 um
   * - sign-off
     - SIGNOFF PASS

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis to legal placement
     - 646 s
     - 65,831 cells after synthesis
   * - clock tree, setup and hold repair
     - 732 s
     - 4,146 hold buffers
   * - first and second global route with repair
     - 900 s
     - setup +3.9 ps, hold +6.9 ps, 40 slew misses on the second routes
   * - detailed route, trunk pass then the rest
     - 1,828 s
     - trunk pass 74, 3, 1, 0 markers; the rest 0 markers
   * - ECO (threshold-voltage swaps)
     - 133 s
     - WNS +0.8 ps, 83 slew misses, no swap needed
   * - ECO (sizing and buffering, trunk pass, route of every net)
     - 2,543 s
     - 991 cells, 1,918 nets; after the route WNS -11.3 ps, 9 slew misses
   * - last ECO stage
     - 1,213 s
     - 4 buffers and 1 clock driver moved, 10 nets routed again; WNS
       -0.0 ps, 0 slew misses
   * - swap stage
     - 179 s
     - 3 swaps; WNS +3.9 ps
   * - fill, GDS, views
     - 1,357 s
     -
   * - sign-off
     - 2,332 s
     - SIGNOFF PASS

The detailed route and the ECO stages took longer than in runs/signoff_trunk_first
(1,482, 1,960 and 728 s there) because the next run's stages shared the
cores with them.

Own checks: SLVT 3.5% of 99,152 cells, pass; port registers and clock pins
0 failures, pass; scan shift 16 of 16 chains through 9,648 scan flops,
pass; four-state simulation 187 samples of 9 control outputs, pass;
Liberty views 8 of 8 arcs at SS, TT and FF, pass; floorplan 162 of 162,
pass; trunk share 224 of 245, fail (the same 21 nets as in
runs/signoff_trunk_first). The make target therefore ends with an error
after the sign-off's PASS.

What is left
------------

* Clock trunk share: 21 of 245 non-leaf clock nets under 95% on M5 to M7.
  The next run (runs/signoff_group6) takes the flow changes that the
  trials of runs/trunk_share justify.
* The ECO summaries' "hold worst" (-73.9 ps) is timed with the scan enable
  under the functional constraints (runs/signoff_long_nets); the
  sign-off's hold is +8.3 ps at FF.
