Sign-off run with the ECO route of every net (f0e4934)
========================================================

One uninterrupted ``make signoff SIGNOFF_ARGS=--record`` from a clean clone
of ``f0e4934`` with an empty build folder, from 21:46 to 00:12 (2 h 25 min,
8 threads for the sign-off, 12 for routing, 4 for the other stages). It is
the first full run with the RTL of ``e06ec1b`` (beat registers and ready
decision), the fixed port latency taken late and early, the sizing and
buffering ECO by default with a new detailed route of every signal net
(``efedbdc``), and the clock-tree changes of ``f0e4934`` (split leaves and
macro clock buffers placed beside the tree buffer whose input net they tap,
``pclk`` branch repeaters).

A run of ``make signoff`` at ``e06ec1b`` went before it and was stopped in
detailed routing when its machine was shut down. It reached the second
global routes: WNS -15.6 ps and TNS -59.8 ps on the first routes; setup
-2.3 ps, hold +12.9 ps and 36 slew misses on the second, with the macro
clock buffers' inputs at 98.2 and 98.4 ps on ``clknet_5_15_0_clk_regs``.
Those misses led to the clock-tree changes of ``f0e4934``.

Sign-off's own lines
--------------------

::

   PASS  lock, size, structure, design, bench, coverage, equiv, grid, gatesim,
         placement, lvs, crossings, macros, power, parasitics, corners, rtl,
         drc, mutants, clocks, constrained, exceptions, sdc, ir, routing
   OPEN  electrical   13 of 19 items passed
         fail slew/func/SS: 48 pins over; worst place33937/A 0.1037 ns (at most 0.07)
         fail slew/func/TT: 19 pins over; worst _079209_/A2 0.08962 ns
         fail slew/func/FF: 19 pins over; worst _079209_/A2 0.08696 ns
         (and the same three in mode shift)
   FAIL  slack        39 of 40 items passed
         fail pending/setup/func/SS: nothing fails under the pending row
         l1d:slack:setup/func/SS: remove the row
   OPEN  goals        4 of 5 items passed
         fail bench_dirty_miss_lines_per_cycle: 0.113 (at least 0.125)
   SIGNOFF FAIL l1d (not signed off): 25 passed; failed: slack; open:
         electrical, goals; not applicable: frozen, antenna, rebuilt, levels,
         faults, record

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis to legal placement
     - 454 s
     - 63,420 cells, 53.0% of the fixed core
   * - clock tree and its repairs
     - 483 s
     - 4,599 hold cells, 23 on 22 macro inputs; 3 ``pclk`` branch
       repeaters (97.1, 72.9 and 64.8 um nets)
   * - first global route
     - 244 s
     - WNS -33.7 ps, TNS -0.20 ns, hold +3.1 ps, 92 slew misses
   * - repair, second global route
     - 525 s
     - 6,075 cells added; second routes WNS +17.4 ps, TNS 0, hold
       +11.9 ps, 28 slew misses, no overflow
   * - detailed route
     - 1,845 s
     - 0 violations after 6 iterations
   * - ECO (threshold-voltage swaps)
     - 112 s
     - no setup miss on the extracted wires, no swap
   * - ECO (sizing and buffering, route of every net)
     - 2,132 s
     - extracted: WNS +17.9 ps, hold -70.4 ps at FF, 71 slew misses;
       after repair 14 slew misses, hold +10.0 ps, 153 cells added,
       301 nets changed; after the new route 0 violations, WNS +13.6 ps,
       hold +9.7 ps, 48 slew misses
   * - fill, GDS, views
     - 1,299 s
     - 24,602 um2 (64%)
   * - sign-off and own checks
     - 1,591 s
     - see above and below

The first global route read 33.7 ps of setup where the run at ``e06ec1b``
(stopped in detailed routing) read 15.6 ps, but repair on those routes
reached +17.4 ps on the second routes against -2.3 ps there, with 28 slew
misses against 36. The clock buffer inputs on ``clknet_5_15_0_clk_regs``
that led the slew list of runs/signoff_turned at 92.7 ps were at 73.8 ps on
the second routes and are off the sign-off's list.

Trees on the second global routes (``5_2_clock_trees.txt``):

.. list-table::
   :header-rows: 1

   * - Group
     - Sinks
     - SS mean (min, max) ps
     - FF mean (min, max) ps
   * - register tree
     - 6,689
     - 327.1 (311.6, 355.8)
     - 202.4 (190.7, 227.2)
   * - gated registers
     - 2,729
     - 316.0 (305.3, 333.2)
     - 196.8 (190.7, 209.2)
   * - macro clock pins
     - 10
     - 289.5 (212.7, 357.6)
     - 183.7 (134.8, 229.0)

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Run at b0a18b6 (runs/signoff_turned)
     - Run at f0e4934
   * - setup, SS
     - -26.0 ps, 10 endpoints (``axi_rvalid`` to the beat register)
     - +13.6 ps (``u_core.u_miss_unit.evict_state[0]`` to the line
       buffer's ``wdata_in[25]``)
   * - setup, TT and FF
     - +114.4, +191.0 ps
     - +152.1, +226.9 ps
   * - hold, SS, TT, FF
     - +24.1, +13.8, +8.5 ps
     - +31.9, +19.1, +11.9 ps
   * - data slew over 70 ps, SS, TT, FF
     - 102, 25, 18 pins, worst 127.0 ps
     - 48, 19, 19 pins, worst 103.7 ps at ``place33937/A``
   * - clock pin slew, TT
     - 30.9 ps
     - 34.4 ps
   * - port-register skew, SS
     - 30.6 ps of 58.8
     - 25.8 ps of 58.8 (``clk``)
   * - routing markers, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass
   * - IR drop, power
     - 1.58%, 63.2 mW
     - 1.58%, 63.5 mW
   * - trunk share (own check)
     - 109 of 241 nets, 94.9%
     - 115 of 247 nets, 94.7% of 6,262 um
   * - SLVT share (own check)
     - 3.5%
     - 3.1%
   * - scan shift, four-state, floorplan, port skew (own checks)
     - pass
     - pass (16 of 16 chains, 187 samples)
   * - Liberty check (own check)
     - pass
     - could not run in the run (see below); 24 of 24 arcs within 2 ps
       when run afterwards on the run's views with ``fa750af``

Diagnosis and fixes
-------------------

Setup at SS passes. The beat register and ready changes of ``e06ec1b``
removed both failing input classes, and the worst path is now the line
buffer's write data (runs/signoff_eco_route_paths.txt). The pending row for
setup no longer covers a failure, which the sign-off reports as a failure of
its own: the row is removed in ``1ab7f97``.

Data slew: the sign-off counted the same 48 pins at SS as the flow's own
timing after the ECO route. Of these, 33 are loads of buffers that the ECO's
repair had added, and 14 lie on nets that the ECO did not change (one pin
was not looked up). The ECO read the extracted parasitics alone, so the
timer gave the output net of each new buffer no wire: net67755 of
``wire67878`` spans 48.2 um and was routed at 60.6 um, with 98.2 ps at
``_079037_/A2``. ``1ab7f97`` gives new and changed nets placement estimates
under the extracted ones, as the global-route repair does, and repairs with
the 20% slew margin of that repair.

Own checks: the Liberty check stopped at the view constraints ("missing
value to go with key"), because its fixed port latency still had the form
from before ``e06ec1b``; fixed in ``fa750af`` and run on this run's views
afterwards: 8 of 8 arcs at each of SS, TT and FF within 2 ps.

Clock trunk share: 132 of 247 non-leaf nets stay under 95% on M5 to M7. On
the detailed routes of this run (``5_2_route.odb``), 189.6 um of the 201.2 um
of wire below M5 on the failing nets lies within 1.5 um of a pin, and
11.6 um farther away. Over all trunk nets, the wire near pins is 48.8 um on
M2, 130.2 um on M3 and 120.9 um on M4, about 0.3 um for each of the 993
pins: the via stacks from the M1 pins to M5 step between track grids of
different pitch on each layer. A net of n pins therefore needs about 6n um
of trunk wire to reach 95%, and the short group nets (3 to 5 pins, 5 to
20 um) cannot. The global router already holds every trunk net to M5 to M7
outside the pin access.

Macro clock arrival (review finding R8): ``make macro-paths`` on this run's
final database (runs/signoff_eco_route_macros.txt) gives the data and tag
macros -11.0 to +29.2 ps against the registers at SS and the line buffer
104 ps early. Their input setup slack (24.1 ps at data way 0's
``addr_in``, 13.6 ps at the line buffer's ``wdata_in``) is the tight side
and their output paths keep 437 ps or more, so an earlier clock would cost
setup; the review row is updated.

Dirty-miss rate: unchanged at 0.113.
