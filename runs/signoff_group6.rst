Run at aa55982: BUFx6f group buffers, tree cells 10 um from their drivers
=========================================================================

``make signoff SIGNOFF_ARGS=--record`` from a clean clone of ``aa55982``
with an empty build folder, started at 04:46 beside the run of
runs/signoff_head (15 cores; 12 threads for routing, 8 for the sign-off, 4
for the other stages). Against ``3fafd59`` the RTL is the same and the
clock tree stage changes, as the trial in runs/trunk_share justified:

* The group buffers that drive a branch net's leaf buffers in fours are
  BUFx6f (``CTS_GROUP_BUFFER``), with a 0.32 um output pin, not BUFx12f
  with a 0.64 um one.
* A tree cell that alone loads a net moves about 10 um from that net's
  driver, or to the centre of its own loads where they are nearer
  (``CTS_MIN_TRUNK_UM`` 10, was 5).

The run stopped twice in its last ECO stage and was taken on from that
stage each time, so it is not uninterrupted:

1. At 07:12 the route of the last ECO stage's nets stopped in its first
   pass with ``[ERROR DRT-1231] Pin u_core.u_lookup.s2_wdata\[18\]$_SDFFCE_PP0P_/SE
   does not have access point``. The flop is far from the two new buffers
   and the moved clock buffer, its neighbours are those of the ECO repair's
   route, and its net (``net58345``) was not among the changed nets.
2. ``c8b127a`` moved that route into a session of its own. Taken on at
   07:15, it stopped at 07:22 with the same error.
3. Trials on the stage's database: with ``-no_pin_access`` the router
   crashed reading the guides (no access for the new cells); with
   ``pin_access`` run first it stopped with the same error; with the wire
   of ``net58345`` removed it went past that point and stopped on a second
   pin (``u_core.u_store_buffer.image\[0\]\[159\]$_DFFE_PP_/SI``).
4. ``fa4cdaf`` removes the wire of the net on such a pin and routes again,
   up to ``ECO_RIP_LIMIT`` (10) nets. Taken on at 07:35, the stage routed
   again for the access of the two pins above and ended with 0 markers.

Everything before the last ECO stage ran once, from the clean clone.

Before the last ECO stage
-------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``3fafd59`` (runs/signoff_head)
     - this run
   * - hold buffers, tree stage
     - 4,146
     - 5,048
   * - second global routes: setup, hold, slew misses
     - +3.9 ps, +6.9 ps, 40
     - +11.1 ps, +11.1 ps, 34
   * - register tree / gated registers, mean at SS, second global routes
     - 330.1 / 321.1 ps
     - 326.3 / 328.3 ps
   * - trunk pass markers; trunk nets at 95% after it
     - 74, 3, 1, 0; 225 of 245
     - 80, 2, 1, 0; 230 of 245
   * - detailed route of the rest: markers by iteration
     - 29,642, 3,936, 2,458, 127, 5, 0
     - 29,842, 3,790, 2,478, 86, 13, 12, 10, 10, 0
   * - ECO swaps: extracted setup, slew misses
     - +0.8 ps, 83
     - +20.1 ps, 66
   * - ECO repair: cells, nets routed again; setup after its route
     - 991, 1,918; -11.3 ps
     - 819, 1,578; +3.0 ps
   * - last ECO stage
     - 4 buffers, 1 clock buffer moved; -0.0 ps
     - 2 buffers, 1 clock buffer moved, 2 nets routed again for access;
       +3.4 ps, 0 slew misses
   * - swap stage
     - 3 swaps; +3.9 ps
     - no swap needed; +3.4 ps

Stage times: synthesis to placement 747 s, clock tree stages 920 s, global
route stages 1,366 s, detailed route 2,221 s, ECO swaps 140 s, ECO repair
2,608 s, last ECO stage 1,380 s in its third attempt (396 s and 391 s to
the two stops), swap stage 119 s; all with the run of runs/signoff_head
and trials sharing the cores.

Sign-off and own checks
-----------------------

After the third attempt of the last ECO stage, the swap stage, fill, GDS,
the views and the sign-off ran from the build folder at ``fa4cdaf``
(sign-off report at about 08:45). Sign-off's own lines::

   PASS  lock, size, structure, bench, design, placement, coverage, equiv,
         gatesim, crossings, lvs, grid, power, electrical, parasitics,
         slack, corners, ir, macros, mutants, drc, rtl, constrained,
         clocks, exceptions, sdc, routing, goals
   SIGNOFF PASS l1d: 28 passed; not applicable: frozen, antenna, rebuilt,
         levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``3fafd59`` (runs/signoff_head)
     - this run
   * - setup at SS, TT, FF
     - +3.9, +147.2, +224.4 ps
     - +3.4, +161.6, +215.6 ps (``setup_slack_func_*_ns``; worst at SS
       ``u_core.query_set[10]`` to ``u_core.u_lookup.line_dirty[25][2]``;
       +164.6 and +236.5 ps, given here before, are the worst register
       endpoints at TT and FF)
   * - hold at SS, TT, FF
     - +31.3, +16.3, +8.3 ps
     - +24.8, +14.2, +9.0 ps
   * - data pins over 70 ps (worst, SS)
     - 0 (68.5 ps)
     - 0 (68.3 ps, ``u_core.u_sleep_ctrl.idle_cycles[3]`` SE)
   * - clock slew, port-register skew (sign-off ``clocks``)
     - 37.7 ps, 32.8 ps
     - 39.2 ps, 33.7 ps
   * - IR drop (VSS, VDD), power
     - 1.50%, 0.98%, 63.5 mW
     - 1.50%, 0.98%, 63.1 mW
   * - cells, wire
     - 99,152, 700,790 um
     - 99,103, 701,753 um
   * - trunk nets at 95% on M5 to M7 (own check)
     - 224 of 245, 98.5%
     - 229 of 245, 98.5% of 6,161 um
   * - sign-off
     - SIGNOFF PASS (uninterrupted)
     - SIGNOFF PASS (taken on twice from the last ECO stage)

The worst setup, hold and transition paths are in
``signoff_group6_paths.txt``. Own checks: SLVT 3.5% of 99,103 cells, port
registers and clock pins 0 failures, scan shift 16 of 16 chains through
9,648 scan flops, four-state simulation 187 samples, Liberty 8 of 8 arcs
at each corner, floorplan 162 of 162, all pass; trunk share 229 of 245,
fail.

Of the 16 trunk nets under 95%, 15 are group nets (87.1 to 94.9%, 4.4 to
12.6 um), whose wire below M5 is mostly M4 along the output pin of their
BUFx6f group buffer and at the leaf buffers' input pins, within the trunk
pass's 0.15 um windows. ``delaynet_0_clk`` and the root nets now pass.
The sixteenth, ``clknet_3_3_0_clk_regs`` (86.1% of 72.3 um, 9.1 um of
M4), feeds the clock buffer that the last ECO stage moved for slew; that
stage routes a moved cell's nets without the trunk pass.

What is left
------------

* Clock trunk share: 16 of 245 nets under 95% (pending row).
* This run is resumed, not uninterrupted; the flow at ``fa4cdaf`` has no
  uninterrupted run. The last uninterrupted ``SIGNOFF PASS`` is at
  ``3fafd59`` (runs/signoff_head).
* Why the router lost the access points of two pins whose nets kept their
  wires is not known; the stage now routes such nets again.
* The last ECO stage still stops with an error if a clock gate drives a
  slow clock net; none did.
