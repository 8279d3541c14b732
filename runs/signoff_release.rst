Release run at fa750af (release 1.0)
====================================

One uninterrupted ``make signoff SIGNOFF_ARGS=--record`` from a clean clone
of ``fa750af`` with an empty build folder, from 00:15 to 02:30 (2 h 15 min,
8 threads for the sign-off, 12 for routing, 4 for the other stages). It is
the release run of release 1.0. Against the run at ``f0e4934``
(runs/signoff_eco_route) it adds the placement estimates for new and
changed nets in the sizing and buffering ECO, with a 20% slew margin
(``1ab7f97``), the Liberty check's port latency form (``fa750af``), and
the pending rows of that run's findings removed.

Sign-off's own lines
--------------------

::

   PASS  lock, size, structure, bench, placement, design, equiv, coverage,
         crossings, grid, lvs, gatesim, parasitics, corners, power, drc,
         mutants, rtl, ir, macros, routing, constrained, clocks, exceptions, sdc
   FAIL  electrical   17 of 19 items passed
         fail slew/func/SS: 6 pins over; worst _072940_/C2 0.07598 ns (at most 0.07)
         fail slew/shift/SS: 6 pins over (the same pins)
   FAIL  slack        38 of 39 items passed
         fail setup/func/SS: -0.008502 ns (at least 0),
         u_core.u_lookup.tag_equal[1]$_DFFE_PP_/QN to
         u_core.u_lookup.s4_row[46]$_DFFE_PP_/D; 1 of 20386 endpoints miss
   OPEN  goals        4 of 5 items passed
         fail bench_dirty_miss_lines_per_cycle: 0.113 (at least 0.125)
   SIGNOFF FAIL l1d (not signed off): 25 passed; failed: slack, electrical;
         open: goals; not applicable: frozen, antenna, rebuilt, levels,
         faults, record

Stages
------

Synthesis to the detailed route ran as in runs/signoff_eco_route, with the
same figures through the second global route (WNS +17.4 ps, hold +11.9 ps,
28 slew misses, no overflow) and 0 routing violations.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis to legal placement
     - 516 s
     - 63,420 cells, 53.0% of the fixed core
   * - clock tree and its repairs
     - 597 s
     - 4,599 hold cells, 23 on 22 macro inputs
   * - first and second global route with repair
     - 812 s
     - as in runs/signoff_eco_route
   * - detailed route
     - 1,951 s
     - 0 violations
   * - ECO (threshold-voltage swaps)
     - 99 s
     - extracted WNS +17.5 ps, 70 slew misses; no swap
   * - ECO (sizing and buffering, route of every net)
     - 2,146 s
     - extracted: WNS +17.5 ps, 70 slew misses; after slew repair 1 miss
       and WNS -13.7 ps, after setup repair +6.4 ps, after hold repair
       hold +10.0 ps; 893 cells added, 1,741 nets changed; after the new
       route 0 violations, WNS -8.5 ps, hold +8.1 ps, 6 slew misses
   * - fill, GDS, views
     - 692 s
     - 24,674 um2 (64%)
   * - sign-off and own checks
     - 1,270 s
     - see above and below

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Run at f0e4934 (runs/signoff_eco_route)
     - Release run at fa750af
   * - setup, SS
     - +13.6 ps
     - -8.5 ps, 1 of 20,386 endpoints (``u_core.u_lookup.tag_equal[1]``
       to ``s4_row[46]``)
   * - setup, TT and FF
     - +152.1, +226.9 ps
     - +152.6, +227.6 ps
   * - hold, SS, TT, FF
     - +31.9, +19.1, +11.9 ps
     - +29.7, +17.6, +10.1 ps
   * - data slew over 70 ps, SS, TT, FF
     - 48, 19, 19 pins, worst 103.7 ps
     - 6, 0, 0 pins, worst 76.0 ps at ``_072940_/C2``
   * - clock pin slew, TT
     - 34.4 ps
     - 32.4 ps
   * - port-register skew, SS
     - 25.8 ps of 58.8 (``clk``)
     - 24.4 ps of 58.8 (``clk``)
   * - routing markers, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass
   * - IR drop, power
     - 1.58%, 63.5 mW
     - 1.58%, 63.5 mW
   * - trunk share (own check)
     - 115 of 247 nets, 94.7%
     - 118 of 247 nets, 94.6% of 6,268 um
   * - SLVT share (own check)
     - 3.1%
     - 3.1% of 95,343 cells
   * - scan shift, four-state, floorplan, port skew (own checks)
     - pass
     - pass (16 of 16 chains, 187 samples)
   * - Liberty check (own check)
     - could not run in the run
     - pass, 8 of 8 arcs within 2 ps at SS, TT and FF
   * - cells in the final netlist, area
     - 94,603, 24,602 um2
     - 95,343, 24,674 um2

Diagnosis
---------

Slew: the placement estimates for new nets worked. The repair on the
extracted wires left 1 load over 70 ps (against 14 in the run at
``f0e4934``) and the new route 6 (against 48), all at SS and under 76 ps;
TT and FF pass. The sign-off counted the same 6 pins as the flow's own
timing after the ECO route.

Setup: the 20% slew margin added 893 cells (153 in the run before), and
the buffering cost setup: -13.7 ps after the slew repair, +6.4 ps after
the setup repair, and -8.5 ps after the new route on the one path from
``u_core.u_lookup.tag_equal[1]`` to ``u_core.u_lookup.s4_row[46]``
(runs/signoff_release_paths.txt), a flop-to-flop path of 1.10 ns through
about 40 cells, most of them LVT buffers.

Fix, after the run (``f6fb006``): a last threshold-voltage swap stage on
the routes of the sizing and buffering ECO, which also swaps the drivers of
nets with loads over their limit to SLVT. It needs no routing. Run as a
scripted stage on this run's ``5_4_eco_repair.odb`` (3 threads), then the
final stage and ``signoff run --only slack,electrical`` (a trial, not the
run of record): 4 drivers and 1 path cell swapped, setup +0.6 ps at SS and
hold +10.1 ps at FF (slack passes, 39 of 39 items), and 1 load over 70 ps
at SS (``_069112_/A1``, 74.3 ps), whose driver ``wire68716`` is a BUFx2 in
SLVT already; TT and FF pass. That pin needs a resize with a new route.
The stage is in the flow from ``f6fb006`` on and has not yet run in a full
``make signoff``.

Clock trunk share: 118 of 247 nets at 95% or more; the cause is the pin
access measured in runs/signoff_eco_route (about 0.3 um of M2 to M4 at
each pin).

Dirty-miss rate: 0.113 against 0.125, unchanged; no change to the refill
or eviction path was made.

Macro power: the sign-off's figure for its macro group is 39.8 mW of the
63.5 mW, while its per-instance table gives each macro 2.0 to 2.5 mW
(18.8 mW for the eight in the run at ``f0e4934``). The difference between
the two was not traced; both rest on the macros' typical-only models.
