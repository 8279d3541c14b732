Run at 51a1fea: the last ECO stage with resizes
===============================================

One uninterrupted ``make signoff SIGNOFF_ARGS=--record`` from a clean clone
of ``51a1fea`` with an empty build folder, from 04:08 to 07:06 (2 h 58 min,
8 threads for the sign-off, 12 for routing, 4 for the other stages). A
first start at ``dd2b9ad`` was stopped in its global route after 30 minutes,
because that commit still held the pending slew row, under which nothing
would fail. Against the release run at ``fa750af`` (runs/signoff_release)
the run adds the last ECO stage (``5_5_eco_final``): threshold-voltage
swaps for setup and for the drivers of slow nets (``f6fb006``), and resizes
of drivers that are SLVT already, with a route of their nets alone
(``dd2b9ad``). Another part of the machine was running a bench and
placement of a miss-path change and, from 05:48, a second full run, so the
stage times are longer than in the release run.

Sign-off's own lines
--------------------

::

   PASS  lock, size, structure, design, bench, coverage, crossings, equiv,
         grid, gatesim, placement, lvs, macros, power, parasitics,
         electrical, slack, corners, ir, drc, mutants, rtl, exceptions,
         constrained, clocks, sdc, routing
   PASS  electrical   19 of 19 items passed
         slew/func/SS: 0 pins over; worst
         u_core.u_sleep_ctrl.closed_cycles[5]$_SDFFE_PP0P_/SE 0.06983 ns (at most 0.07)
   PASS  slack        39 of 39 items passed
         setup/func/SS: 0.001747 ns (at least 0),
         u_core.u_lookup.tag_equal[1]$_DFFE_PP_/QN to u_core.u_lookup.s4_row[46]$_DFFE_PP_/D
         hold/func/FF: 0.011193 ns (at least 0),
         u_core.u_lookup.line_dirty[77][3]$_SDFF_PN0_/QN to u_core.u_lookup.line_dirty[77][0]$_SDFF_PN0_/SI
   OPEN  goals        4 of 5 items passed
         fail bench_dirty_miss_lines_per_cycle: 0.113 (at least 0.125) [open: ...]
   SIGNOFF OPEN l1d (not signed off): 27 passed; open: goals; not applicable:
         frozen, antenna, rebuilt, levels, faults, record

Cause and fix
-------------

In the release run the new route of the sizing and buffering ECO left
setup at -8.5 ps on one path and six loads over 70 ps at SS. The repair
had timed its new nets on placement estimates. On that run's database the
extracted wire capacitance of the signal nets of 5 to 50 um is 1.11 times
the estimate at the median and 1.30 times at the 90th percentile, and the
one load that the swap stage could not fix (``_069112_/A1``, 74.3 ps) sat
on a 37.5 um net of 10.27 fF whose estimate was 6.50 fF (1.58 times). Its
driver, the ECO's buffer ``wire68716``, is a BUFx2 in SLVT already, so no
swap can speed it up.

The last stage now resizes such a driver to the smallest stronger SLVT cell
of its family that keeps every load of the net under 56 ps on the net's own
extracted wire (the ECO's 20% slew margin, for the new route), moves only
that cell, and routes only the nets of the resized cells. The first version
ran the detailed route in the session that had extracted the database:
the router then took every existing wire for a violation (1.38 million
markers at 30% of its first pass) and crashed. On the database read fresh
it kept every other wire. On the release run's own ECO database the stage
resized the one buffer (BUFx4, 53.5 ps on the old wire), the route found
17 markers after its first pass and 0 after the second, and the sign-off's
``slack``, ``electrical`` and ``routing`` checks gave setup +0.7 ps, hold
+10.1 ps, no load over 70 ps and 0 routing markers (the trial, with
``signoff run --only slack,electrical,routing`` on its own folder).

This run did not repeat the release run's routes exactly: its detailed
route left extracted WNS +17.9 ps with 71 slew misses where the release
run had +17.5 ps and 70, and the ECO added 894 cells where the release
added 893. After the ECO route it stood at -7.4 ps and 4 slew misses. The
last stage swapped 3 drivers and 1 cell for setup, resized ``wire68717``
from BUFx2 to BUFx4 in SLVT (53.6 ps on the old wire) and routed its two
nets (16 markers after the first pass, 0 after the second).

::

   routed, extracted: setup WNS -7.4 ps, TNS -7.4 ps, slew misses 4
   after 3 swaps of drivers of slow nets: setup WNS -7.4 ps, slew misses 1
   after threshold-voltage swaps: setup WNS 1.7 ps, TNS 0.0 ps, slew misses 1
   resized wire68717 BUFx2_ASAP7_75t_SL BUFx4_ASAP7_75t_SL
   cells resized: 1, nets routed again: 2
   after the route of the resized cells, extracted: setup WNS 1.7 ps, TNS 0.0 ps, slew misses 0

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis to legal placement
     - 578 s
     - 63,420 cells, 53.0% of the fixed core
   * - clock tree and its repairs
     - 570 s
     - as in the release run
   * - first and second global route with repair
     - 1,079 s
     - WNS +17.4 ps, hold +11.9 ps on the second route's parasitics
   * - detailed route
     - 2,182 s
     - 0 violations
   * - ECO (threshold-voltage swaps)
     - 138 s
     - extracted WNS +17.9 ps, 71 slew misses; no swap
   * - ECO (sizing and buffering, route of every net)
     - 2,209 s
     - after slew repair 1 miss and WNS -14.1 ps, after setup repair
       +5.9 ps, after hold repair hold +10.0 ps; 894 cells added, 1,742
       nets changed; after the new route 0 violations, WNS -7.4 ps, hold
       +9.6 ps, 4 slew misses
   * - last ECO (swaps, one resize and its route)
     - 942 s
     - WNS +1.7 ps, 0 slew misses on the extracted wires
   * - fill, GDS, views
     - 1,072 s
     - 24,674 um2 (64%), 95,344 cells
   * - sign-off and own checks
     - 1,876 s
     - see above and below

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Release run at fa750af (runs/signoff_release)
     - Run at 51a1fea
   * - setup, SS
     - -8.5 ps, 1 of 20,386 endpoints
     - +1.7 ps (``u_core.u_lookup.tag_equal[1]`` to ``s4_row[46]``)
   * - setup, TT and FF
     - +152.6, +227.6 ps
     - +151.8, +227.5 ps
   * - hold, SS, TT, FF
     - +29.7, +17.6, +10.1 ps
     - +30.3, +18.6, +11.2 ps
   * - data slew over 70 ps, SS, TT, FF
     - 6, 0, 0 pins, worst 76.0 ps
     - 0, 0, 0 pins, worst 69.8 ps at SS
   * - clock pin slew, TT
     - 32.4 ps
     - 33.5 ps
   * - port-register skew, SS
     - 24.4 ps of 58.8 (``clk``)
     - 24.3 ps of 58.8 (``clk``), 37.4 ps of 500 (``pclk``)
   * - routing markers, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass
   * - IR drop, power
     - 1.58%, 63.5 mW
     - 1.58%, 63.5 mW
   * - dirty-miss rate (goal, pending)
     - 0.113
     - 0.113
   * - trunk share (own check)
     - 118 of 247 nets, 94.6% of 6,268 um
     - 118 of 247 nets, 94.7% of 6,264 um
   * - SLVT share (own check)
     - 3.1% of 95,343 cells
     - 3.1% of 95,344 cells
   * - scan shift, four-state, floorplan, port skew, Liberty (own checks)
     - pass
     - pass (16 of 16 chains, 187 samples, 162 of 162 floorplan items,
       0 port-skew failures, 8 of 8 arcs at each corner)

What failed or went unchecked
-----------------------------

The block is not signed off. The sign-off gives ``SIGNOFF OPEN``: every
check passes but the goal on the dirty-miss rate, which stands under its
pending row (0.113 against 0.125 lines a cycle). Of the own checks only
the clock trunk share fails, with 118 of 247 non-leaf clock nets at 95% on
M5 to M7. Its cause is the pin access of about 0.3 um of M2 to M4 at each
pin (runs/signoff_eco_route); this run adds a pending row for it.

Setup at SS passes by 1.7 ps, on the same path that failed in the release
run. The margin rests on the last stage's swaps, and a run that routes
differently can lose it, as this run's own detailed route did against the
release run's.

The DRC deck ran on 85 of the die's 425 windows. The macros are black
boxes with typical-only timing, so paths through them are estimates.
Nothing here was run on the RTL of the miss-path change that followed
(merged at ``1a23987``).
