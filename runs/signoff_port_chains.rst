Run at 446764b: the miss-path RTL with padded port chains
=========================================================

One uninterrupted ``make signoff SIGNOFF_ARGS=--record`` from a clean clone
of ``446764b`` with an empty build folder, from 08:57 to 11:13 (2 h 16 min
on 15 cores, 12 threads for routing, 8 for the sign-off, 4 for the other
stages). It is the first full run of the miss-path RTL (merged at
``1a23987``) to the end. Against the stopped run at ``fc4408c``
(runs/signoff_miss_path), which has the same RTL, the only change is in the
flow: the buffers between a port and its first logic cell get two free
sites on each side when the hold and global-route repairs legalize them
(``PORT_CHAIN_PADDING``, ``flow/repair.tcl``).

Sign-off's own lines
--------------------

::

   PASS  lock, size, structure, bench, design, placement, coverage, equiv,
         crossings, grid, lvs, gatesim, power, macros, drc, ir, parasitics,
         slack, corners, rtl, mutants, constrained, clocks, exceptions, sdc,
         routing, goals
   FAIL  electrical   13 of 19 items passed
         fail slew/func/SS: 8 pins over; worst wire53042/A 0.07578 ns (at most 0.07),
              u_core.u_sleep_ctrl.idle_cycles[4]$_SDFFE_PP0N_/SE 0.07508 ns (at most 0.07)
         fail slew/func/TT: 4 pins over; worst wire53042/A 0.07326 ns (at most 0.07),
              clkbuf_macro_6/A 0.07166 ns (at most 0.07)
         fail slew/func/FF: 4 pins over; worst clkbuf_macro_6/A 0.07325 ns (at most 0.07),
              wire53042/A 0.07291 ns (at most 0.07)
         (the same pins in mode shift)
   PASS  goals        5 of 5 items passed
   SIGNOFF FAIL l1d (not signed off): 27 passed; failed: electrical; not applicable:
         frozen, antenna, rebuilt, levels, faults, record

Figures from the sign-off's report: setup +0.3 ps at SS
(``u_core.query_set[8]`` to ``u_core.u_lookup.line_dirty[107][0]``),
+154.8 ps at TT, +212.1 ps at FF; hold +27.8, +17.4 and +11.0 ps at SS, TT
and FF; clock slew 37.8 ps; dirty-miss rate 0.145, hit throughput 27.18
GB/s, latency 5 cycles; IR drop 1.50%; power 63.5 mW; DRC, LVS and routing
pass; 98,920 placed cells, 702,624 um of wire. The worst setup, hold and
transition paths are in ``signoff_port_chains_paths.txt``
(scripts/paths_excerpt.py).

Own checks (``make own-checks`` in the same run): SLVT 3.6% of 98,920
cells, pass; port registers and clock pins 0 failures, pass; scan shift 16
of 16 chains through 9,648 scan flops, pass; four-state simulation 187
samples, pass; floorplan 162 of 162 at global and at legal placement, pass;
clock trunk share 116 of 245 non-leaf nets at 95% on M5 to M7 (94.6% of
6,091 um), fail; Liberty views 8 of 8 arcs at SS and TT but 7 of 8 at FF,
fail: ``axi_arvalid`` early clock-to-output, view 229.1 ps against 231.5
ps from the block's own timing (2.4 ps, over the check's 2 ps or 1%).

Cause and fix: the detailed route at the west edge
--------------------------------------------------

In the run at ``fc4408c`` the first detailed route left 23 markers after
its 20 iterations, all within x 2.9 to 4.4 um and y 44.8 to 49.7 um. The
nets at the markers were request ports, input buffers and hold buffers.
Read on that run's databases:

* The rows there were full: 3 um bins at x 3 to 6 um held 0.94 to 1.02 of
  their area in cells after the global-route repair, most of them hold
  buffers (103 in one 9 um2 bin). The markers sit under the first column of
  supply stacks (the M9 strap at x 3.08 um), where the router ran M3 over
  the stacks' landing pads.
* Each request write-data input carried four or five BUFx2 hold buffers
  (1,407 on the request and AXI read chains), although its hold slack at FF
  after the second global route was +37 to +44 ps. The global-route repair
  added two or three of them to each chain: at that step the port budgets
  counted from ``u_core.u_lookup.line_lru[60][2]``, which the clock reaches
  at 180.8 ps at FF, while at the clock tree stage they counted from
  ``cfg_break_even[12]`` at 202.5 ps. The sign-off's budget register is the
  one nearest the mean arrival over the corners, and registers near the mean
  at SS lie about 20 ps apart at FF, so the input hold budget moves by that
  much with the choice. The repairs therefore fix input hold against the
  earliest such register; the flow keeps that, since the sign-off chooses
  again on the final routes.
* The repairs legalize new buffers into free sites near their port, so each
  chain zig-zagged through the packed rows (``hold69374`` at 4.75, 49.14 um
  driving ``hold61360`` at 1.19, 52.65 um).

The fix gives every buffer of a port chain (from the port to the first cell
that is not a buffer) two free sites on each side when the hold repair
after the tree and the global-route repair legalize, and lets those buffers
move in the second legalization. The ECO stages, which route only changed
nets, do not pad. Judged on the run at ``fc4408c``'s own tree (trial, same
netlist): 2,205 buffers padded after the tree's hold repair, HPWL +0.7%, the
densest bin 1.02 to 0.93. An earlier form that padded every cell within
10 um of a core edge padded 11,695 cells for HPWL +3.3% and was not taken.

.. list-table::
   :header-rows: 1

   * - Figure
     - run at ``fc4408c`` (runs/signoff_miss_path)
     - this run
   * - synthesis to tree setup repair
     - identical reports
     - identical reports
   * - second global route: setup, hold, slew misses
     - +7.2 ps, +10.5 ps, 93
     - +10.9 ps, +11.6 ps, 29
   * - hold buffers on request and AXI read chains after the global-route repair
     - 1,407
     - 1,358 (3,045 port-chain buffers padded)
   * - first detailed route
     - 23 markers after 20 iterations, 3,549 s
     - 0 markers after 8 iterations (30,216, 5,936, 4,278, 114, 14, 2, 2,
       0), 2,057 s
   * - ECO (sizing and buffering) and its route of every net
     - stopped at 447 markers after 7 iterations
     - 945 cells, 1,816 nets; route 0 markers after 7 iterations, 1,726 s
   * - last ECO stage
     - not reached
     - 4 swaps; setup +0.3 ps, 8 slew misses left on extraction; no resize
       met its 56 ps aim, no net routed again

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis to legal placement
     - 536 s
     - 65,831 cells after synthesis; WNS -3.2 ps, TNS -5.0 ps at placement
   * - clock tree, setup and hold repair
     - 731 s
     - 2,205 port-chain buffers padded in the hold legalization
   * - first and second global route with repair
     - 889 s
     - second route WNS +10.9 ps, hold +11.6 ps, 29 slew misses
   * - detailed route
     - 2,057 s
     - 0 markers after 8 iterations
   * - ECO (threshold-voltage swaps)
     - 92 s
     - extracted WNS +4.9 ps, 68 slew misses; no swap taken
   * - ECO (sizing and buffering, route of every net)
     - 1,726 s
     - slew misses 68 to 8 by repair, WNS +1.7 ps, hold +10.0 ps; after its
       route WNS +0.3 ps, hold +8.8 ps, 9 slew misses
   * - last ECO stage
     - 96 s
     - 4 drivers of slow nets swapped to SLVT (9 to 8 misses); resizes
       tried for 4 drivers, none under 56 ps
   * - fill, GDS, views
     - 691 s
     -
   * - sign-off and own checks
     - about 30 min
     - SIGNOFF FAIL on electrical; own checks fail on trunk share and on one
       Liberty arc at FF

What is left: data transition
-----------------------------

The eight pins over 70 ps at SS, read on the final database:

.. list-table::
   :header-rows: 1

   * - Pins
     - Net
     - Driver
     - Wire
   * - ``wire53042/A`` (75.8 ps)
     - ``net52911``, one load, 9.6 x 64.3 um box
     - ``wire53043``, BUFx10 SLVT
     - 73.9 um
   * - ``u_core.u_sleep_ctrl.idle_cycles[4]``/SE (75.1 ps)
     - ``net58523``, one load, 40.9 x 29.1 um
     - ``wire58655``, BUFx6f SLVT
     - 86.8 um
   * - ``u_apb.config_ack_synced``/SE and ``u_apb.u_config_ack_sync.first_stage``/SE
       (72.8 ps)
     - ``net58428``, three loads, 63.0 x 1.5 um
     - ``wire58560``, BUFx6f SLVT
     - 69.3 um
   * - ``cfg_idle_threshold[2]``/SE (72.1 ps)
     - ``net58818``, one load, 42.3 x 26.7 um
     - ``wire58950``, BUFx6f SLVT
     - 79.2 um
   * - ``clkbuf_macro_6/A``, ``clkbuf_macro_1/A``, ``clkbuf_group_128/A``
       (73.8, 73.5, 73.3 ps)
     - ``clknet_5_15_0_clk_regs``, five loads, 12.3 x 68.8 um
     - ``clkbuf_5_15_0_clk_regs``, BUFx12f LVT
     - 88.8 um

The four data nets are long single wires driven by buffers that the
ECO's repair placed: the repair judges a net by its estimate, and the
extracted capacitance of such nets runs 1.1 to 1.3 times the estimate
(runs/signoff_reroute). The last stage found that even a BUFx24 in SLVT
leaves 71.2, 65.2, 62.2 and 61.9 ps on the present wires, above its aim of
56 ps, so it resized nothing. These nets need a buffer in their middle,
placed and routed in the ECO stage, or a wire-length limit in the repairs
before the route. The clock net is the branch from ``clkbuf_5_15_0`` to the
macro clock buffers of the north row, the same net that failed in earlier
runs; the ECO leaves tree cells alone, so its driver was not touched. On
the tree's database (``4_1_cts.odb``) its driver sits at 101.9, 75.5 um
and its five loads at x 107.7 to 114.1 um, y 103.8 to 144.3 um. The
repeater step of ``flow/cts.tcl`` serves ``pclk`` branches only, since in
the balanced ``clk`` tree a repeater would delay its subtree by a stage, so
this branch, 81 um from the driver to its far loads, has none, and its
driver is a BUFx12f in LVT that the ECO leaves alone as a tree cell. Its
fix belongs to the tree: the branch buffer placed nearer its loads, or a
stronger driver with the tree balanced around it. Not
tried in this session: the fix needs a change to the ECO stage and a new
full run. The item stands in ``signoff/pending`` with these figures.

Also found
----------

* The worst-path excerpt of the run at ``51a1fea``
  (``signoff_reroute_paths.txt``) shows under "Setup at SS, worst endpoint"
  the first path of the report (a ``pclk`` to ``clk`` crossing in the path-delay group, +530.5 ps), not the
  worst one (+1.7 ps, named in that record's own lines). The excerpt of this
  run is written by ``scripts/paths_excerpt.py``, which picks the path of
  least slack.
* Liberty view of the fast corner: the ``axi_arvalid`` early
  clock-to-output arc misses the check's tolerance by 0.4 ps (view 229.1
  ps, timing 231.5 ps). The view is written from the same database; the
  cause was not traced.
