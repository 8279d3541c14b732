Run at 11efc16: the clock trunk routed first
============================================

``make signoff SIGNOFF_ARGS=--record`` from a clean clone of ``11efc16``
with an empty build folder, from 23:55 to 02:32 (2 h 37 min on 15 cores,
12 threads for routing, 8 for the sign-off, 4 for the other stages). It
ended in ``SIGNOFF FAIL`` on setup at SS by 0.24 ps. The last ECO stage was
then given a final round of threshold-voltage swaps (``ef7de76``), and the
same build folder was taken on from that stage at ``eec7564``, from 02:33
to 03:20, and gave ``SIGNOFF PASS``. The second part is not an
uninterrupted run.

Against the run at ``2735401`` (runs/signoff_long_nets) the RTL is the
same. The flow changes for the clock trunk share, which failed there on
131 of 245 non-leaf clock nets (runs/trunk_share):

* The detailed route and the ECO repair's route first route the trunk nets
  alone, with M2 to M4 blocked except within 0.15 um of their pins, in a
  session of their own, and then every other net round them
  (``flow/trunk_route.tcl``, ``ddd89c1`` and ``11efc16``).
* The trunk nets lose their rule of twice the minimum spacing.
* The clock tree stage keeps a tree cell that alone loads a net about 5 um
  from the net's driver. It moved the register tree's root buffer, the AXI
  gate's first buffer, the two line-buffer macro buffers, ``pclk``'s first
  root buffer and a delay buffer of the builder.

A first attempt at ``ddd89c1`` was stopped by hand in its global route
stage (23:31 to 23:55). A trial had just shown that the route of the other
nets, run in the trunk pass's session with the trunk nets' guides removed,
could not clear a marker against a trunk wire, and ``11efc16`` moved that
route into a session of its own.

Sign-off's own lines, first part
--------------------------------

::

   PASS  lock, size, structure, bench, design, coverage, crossings, equiv,
         gatesim, lvs, placement, grid, rtl, parasitics, electrical,
         corners, power, drc, mutants, clocks, constrained, exceptions,
         sdc, macros, ir, routing, goals
   FAIL  slack        38 of 39 items passed
         fail setup/func/SS: -0.000241 ns (at least 0), axi_wready to
         axi_wdata[117]$_DFFE_PP_/D; 2 of 20672 endpoints miss, by
         0.000251 ns in all
   SIGNOFF FAIL l1d (not signed off): 27 passed; failed: slack

Its other figures: setup +143.5 ps at TT and +212.6 ps at FF; hold
+31.3, +16.3 and +8.3 ps at SS, TT and FF; data transition 0 pins over
70 ps, worst 68.5 ps at SS (``place36401/A``); clock slew 37.7 ps at TT;
port-register skew 32.8 ps of 58.8 ps at SS; IR drop 1.50% (VSS) and
0.98% (VDD); power 63.5 mW; routing 0 markers; 99,152 cells, 700,790 um
of wire.

The last ECO stage (``5_5_eco_final_timing.txt`` and
``5_5_eco_final_reroute.txt``) shows where the 0.24 ps went::

   routed, extracted: setup WNS -11.3 ps, TNS -434.9 ps, ...
   after threshold-voltage swaps: setup WNS 0.2 ps, TNS 0.0 ps, ...
   cells resized: 0, buffers inserted: 4, cells moved: 1, nets routed again: 10
   after the route of the resized cells, extracted: setup WNS -0.0 ps, TNS -0.0 ps, ...

The swaps stopped at the flow's setup margin of 0 ps, and the route of
the ten nets of the four new buffers and the moved clock buffer then gave
back 0.2 ps. The new stage ``eco_swaps`` swaps once more on the routed
database, to a margin of 2 ps, since a swap needs no routing.

Clock trunk share
-----------------

Own check of the first part (``make do-check-trunk`` on ``6_final.odb``)::

   clock nets 760: 245 trunk, 515 leaf
   trunk wire 6167.8 um, 98.5% on M5 M6 M7
   lowest share 88.9% on clknet_group_153 (4.9 um)
   trunk check: 224 passed, 21 failed (at least 95% each)

.. list-table::
   :header-rows: 1

   * - Trunk share
     - run at ``2735401``
     - this run
   * - non-leaf clock nets at 95% or more on M5 to M7
     - 114 of 245
     - 224 of 245
   * - share of all trunk wire
     - 94.4% of 6,091 um
     - 98.5% of 6,168 um
   * - lowest net
     - 0.0% (``delaynet_0_clk``, 1.5 um)
     - 88.9% (``clknet_group_153``, 4.9 um)
   * - after the trunk pass of the detailed route
     -
     - 225 of 245
   * - after the detailed route
     -
     - 225 of 245, 0 markers
   * - after the ECO repair's route
     -
     - 225 of 245, 0 markers

Of the 21 nets left, 19 are group nets at 88.9 to 94.9%, most of whose
wire below M5 runs along the 0.64 um wide output pin of their BUFx12f
group buffer. ``delaynet_0_clk`` (91.8%) joins two BUFx16f of the
builder's delay chain, 3.3 um apart after legalisation. The branch net
``clknet_3_3_0_clk_regs`` (92.6% of 73.6 um) held 99.4% of 56.2 um after
the ECO repair's route: it feeds the clock buffer that the last ECO stage moved, and that
stage routes the nets of a moved cell again without the trunk pass.
Trials on this run's placement with smaller group buffers reach 232
(BUFx8) and 234 (BUFx6f) of 245 after the trunk pass (runs/trunk_share).
The check stays failed, under its pending row.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis to legal placement
     - 600 s
     - 65,831 cells after synthesis
   * - clock tree, setup and hold repair
     - 651 s
     - six tree cells moved from their drivers
   * - first and second global route with repair
     - 878 s
     -
   * - detailed route, trunk pass then the rest
     - 1,482 s (2,501 s in the run at ``2735401``)
     - trunk pass 0 markers after 4 iterations (74, 3, 1, 0); the rest
       0 markers after 6 (29,642, 3,936, 2,458, 127, 5, 0)
   * - ECO (threshold-voltage swaps)
     - 142 s
     - extracted WNS +0.8 ps, 83 slew misses, no swap needed
   * - ECO (sizing and buffering, trunk pass, route of every net)
     - 1,960 s
     - 991 cells, 1,918 nets; trunk pass 0 markers, route 0 markers
       after 9 iterations; after it WNS -11.3 ps, 9 slew misses
   * - last ECO stage
     - 728 s
     - 4 + 7 swaps, 4 buffers and 1 clock driver moved, 10 nets routed
       again; WNS -0.0 ps, 0 slew misses
   * - fill, GDS, views
     - 998 s
     -
   * - sign-off and own checks
     - about 33 min
     - SIGNOFF FAIL on setup at SS (-0.24 ps); own checks pass but the
       trunk share

Own checks of the first part: SLVT 3.5% of 99,152 cells, pass; port
registers and clock pins 0 failures, pass; scan shift 16 of 16 chains
through 9,648 scan flops, pass; four-state simulation 187 samples of 9
control outputs, pass; Liberty views 8 of 8 arcs at SS, TT and FF, pass;
floorplan 162 of 162, pass; trunk share 224 of 245, fail.

Second part: the swap stage and the sign-off
--------------------------------------------

The build folder was taken on at ``eec7564`` with the same command. Every
stage up to the last ECO stage was up to date, and ``eco_swaps``, fill,
GDS, the views and the sign-off ran (2 min, then 16 min for the views and
27 min for the sign-off). The swap stage (``5_6_eco_swaps_timing.txt``)::

   routed, extracted: setup WNS -0.0 ps, TNS -0.0 ps, ...
   after threshold-voltage swaps: setup WNS 3.9 ps, TNS 0.0 ps, ...
   cells swapped to another threshold voltage: 3, resizes taken back: 0

Sign-off's own lines::

   PASS  lock, size, structure, bench, design, coverage, crossings, equiv,
         placement, gatesim, grid, lvs, parasitics, electrical, slack,
         corners, power, macros, drc, rtl, mutants, ir, clocks,
         constrained, exceptions, sdc, routing, goals
   SIGNOFF PASS l1d: 28 passed; not applicable: frozen, antenna, rebuilt,
         levels, faults, record

Its bench and mutants items ran on the bench of ``e52e3e6``, which the
first part did not have: 29 of 30 and 18 of 20 mutants caught, survivors
3, 100 and 105 (runs/bench_first).

.. list-table::
   :header-rows: 1

   * - Figure
     - run at ``2735401``
     - first part
     - second part
   * - setup at SS, TT, FF
     - +0.4, +153.6, +212.6 ps
     - -0.24, +143.5, +212.6 ps
     - +3.9, +147.2, +224.4 ps
   * - hold at SS, TT, FF
     - +27.5, +16.6, +10.9 ps
     - +31.3, +16.3, +8.3 ps
     - +31.3, +16.3, +8.3 ps
   * - data pins over 70 ps (worst, SS)
     - 0 (69.7 ps)
     - 0 (68.5 ps)
     - 0 (68.5 ps)
   * - clock slew at TT, port-register skew at SS
     - 37.1 ps, 26.0 ps
     - 37.7 ps, 32.8 ps
     - 37.7 ps, 32.8 ps
   * - IR drop, power
     - 1.50%, 63.5 mW
     - 1.50%, 63.5 mW
     - 1.50%, 63.5 mW
   * - cells, wire
     - 98,924, 702,654 um
     - 99,152, 700,790 um
     - 99,152, 700,790 um
   * - detailed route time
     - 2,501 s
     - 1,482 s
     - (first part)
   * - trunk nets at 95% on M5 to M7
     - 114 of 245
     - 224 of 245
     - 224 of 245
   * - sign-off
     - SIGNOFF PASS
     - SIGNOFF FAIL (slack)
     - SIGNOFF PASS

The worst setup (``u_core.query_set[13]`` to
``u_core.u_lookup.line_dirty[88][1]``, +3.9 ps at SS), hold and transition
paths are in ``signoff_trunk_first_paths.txt``. Own checks of the second
part: SLVT 3.5% of 99,152 cells, port registers 0 failures, scan 16 of 16
chains, four-state simulation 187 samples, Liberty 8 of 8 arcs at each
corner, floorplan 162 of 162, all pass; trunk share 224 of 245, fail.

What is left
------------

* Clock trunk share (own check): 21 of 245 non-leaf clock nets under 95%
  on M5 to M7. Its row stays in ``signoff/pending``. Smaller group buffers
  are the next step (trials in runs/trunk_share), and the last ECO stage
  should route a moved clock cell's trunk nets with the trunk pass.
* The run of record for the flow at the head is resumed, not
  uninterrupted. An uninterrupted run at the head has not been made.
* The last ECO stage still stops with an error if a clock gate drives a
  slow clock net; none did. Its summary label "after the route of the
  resized cells" also covers buffered and moved cells.
* The trunk nets lost their double-spacing rule, whose purpose was less
  coupling onto the clock. Its effect on the clock was not measured apart;
  the sign-off's clock slew, skew and hold pass on the extracted wires.
