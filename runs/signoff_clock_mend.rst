Run at 2c54e52: split leaves and the gate balance on the first global routes
============================================================================

The head's RTL (``251cd84``) under the flow of ``2c54e52``, built by one
run from a clean clone: ``git clone`` of ``2c54e52`` with ``build`` linked
to an empty folder, then ``make final`` from 12:49 to 15:57 (3 h 7 min; 13
threads for routing and the ECO stages, 4 for the others). As for release
1.2, ``make do-views`` (15:57 to 16:13) and ``make -k do-own-checks``
(16:13 to 16:19) then ran in that clone, and beside them ``signoff run
signoff/l1d.toml -j 8 -D flow=build/flow --out build/signoff_full
--record`` (15:57 to 16:26) ran from a second clone, of ``b479fe2``, whose
``build`` links to the same folder. ``b479fe2`` differs from ``2c54e52``
only in signoff/pending, which no longer holds the three ``clocks`` rows,
and in two run records; no flow stage reads either. Two earlier clean
builds, of ``cd12c54`` and ``a3ab798``, were stopped in synthesis and in
the tree stage, the first to correct a comment and the second because
the gate balance in the repair stage failed on a trial (below). The
machine also ran CI on ``2c54e52`` (ended 13:12, exit 0) and analysis
scripts on copies of the databases.

Both clones lie outside the folder that holds the locked limits, so the
sign-off's ``lock`` check found nothing to compare and reported itself
not applicable. The configuration's limits file of ``b479fe2`` is the
one that ``lock`` passes in the work tree (``signoff run --only
lock,design``, 2 of 2 items).

Cause
-----

runs/signoff_ready_path failed ``clocks`` on two items.

* Clock transition 48.4 ps at TT at five clock pins of
  ``clkbuf_leaf_22_u_core.axi_clk``. The builder had clustered nine flops
  west of the line buffer macros, near (102 to 109, 7 to 14), with eleven
  east of them, near (132 to 138, 2 to 14), and legalisation put the leaf
  buffer at (131.9, 1.1). The route gave 125 ps at the west pins, and the
  last ECO stage moved the buffer to (103.5, 6.2), which left the east
  group at 48.4 ps. On that tree, with the sinks joined by Manhattan
  distance, five of 539 leaf nets held groups more than 25 um apart at the
  nearest sinks; this leaf's groups were 26.8 um apart.
* Port skew of ``clk`` 64.5 ps at SS. The tree stage had moved the AXI
  gate one tree cell up when its registers came 38.3 ps after the register
  tree on placement estimates, which left 19.0 ps there. On the routes the
  gap grew: 34.5 ps on the first global routes, 47.8 ps on the second and
  47.0 ps in the final database (349.7 against 302.7 ps on the flow's
  extraction). The AXI gate's trunk runs round the line buffer macros: the
  net from the gate's quadrant buffer ``clkbuf_2_3__f_u_core.axi_clk`` to
  two group buffers spans 45 um and was routed over 103 um, and the gate's
  clock net spans 34.5 um and was routed over 93 um, which the estimates
  do not see. The miss-path gate came 29.3, 22.5 and 21.3 ps late at the
  same points.

Fix
---

``flow/cts.tcl`` now cuts the sinks of every leaf net into groups by single
linkage at ``CTS_LEAF_GAP_UM`` = 25 um, and every group but the one nearest
the leaf buffer gets a leaf buffer of its own at its centre, hung beside
the nearest leaf of the same clock and gate, as a leaf split off at a
macro already was. On this build the pass split four leaves (13 sinks),
the AXI leaf among them: its nine west flops are on ``clkbuf_split_1``.

``flow/global_route.tcl`` now measures each register clock gate on the
first global routes and moves a gate whose registers come more than
``GRT_GATE_BALANCE_PS`` = 28 ps after the register tree at SS one tree
cell up, between ``global_route -start_incremental`` and
``-end_incremental``; the SPEF for the repair stage is written after
that. A first version in the repair stage (``a3ab798``) moved the pin
after the SPEF was read, and ``repair_design`` stopped with EST-0104
(inconsistent parasitics state) on a trial from the head's placement.

.. list-table:: AXI gate against the register tree at SS, mean arrivals (ps)
   :header-rows: 1

   * - Point
     - runs/signoff_ready_path
     - This run
   * - Tree stage, placement estimates, after its gate balance
     - 19.0
     - 19.2
   * - First global routes, before the new balance
     - 34.5
     - 40.3
   * - First global routes, after the new balance (``delaynet_1_clk``)
     - not applied
     - 17.7
   * - Second global routes (``5_2_clock_trees.txt``)
     - 47.8
     - 34.4
   * - Final database, flow's extraction
     - 47.0 (349.7 against 302.7)
     - 11.0 (315.5 against 304.5)

The routed layout and its ECO stages
------------------------------------

Each stage's own summary at SS on the flow's extraction, as its log gives
it. The ECO stages' summaries after a route give hold down to -72.6 ps,
as those of runs/signoff_ready_path did (-72.9 ps), while the sign-off's
hold is positive at every corner; which endpoints those summaries count
was not traced.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold (ps)
     - Slew misses
   * - Detailed placement (ideal clocks)
     - 0.0
     - not read
     - not counted
   * - Tree, after its setup repair
     - -27.0
     - after ``cts_hold``: +8.6
     - not counted
   * - Second global routes, repaired on the first
     - -92.0 (TNS -1,958)
     - -8.7
     - 351
   * - ECO repair, after its route
     - -29.7
     - +5.8
     - 106
   * - Last ECO stage, after its route (three tree cells moved)
     - -29.5
     - -72.6
     - 6
   * - First path ECO pass, routed
     - +2.2
     - repaired to +10.0 before the route
     - 6
   * - Second pass, routed (``ready_q`` gets ``eco_skew_0``)
     - +11.1
     - repaired to +5.7 before the route
     - 2
   * - Last stages, routed
     - +11.1
     - not repaired here
     - 1

The last ECO stage moved ``clkbuf_5_26_0_clk_regs``,
``clkbuf_2_2__f_u_core.axi_clk`` and ``delaybuf_1_clk``. The one slew miss
left after it is the sign-off's ``electrical`` failure below.

Sign-off
--------

Verdict of ``signoff run --record``::

   PASS  size, placement, structure, design, equiv, grid, bench, coverage,
         lvs, gatesim, crossings, drc, power, parasitics, slack, corners,
         macros, mutants, rtl, constrained, clocks, exceptions, sdc, ir,
         routing, goals
   FAIL  electrical   17 of 19 items passed
         fail slew/func/SS: 1 pins over; worst clkbuf_macro_5_0/A
              0.08037 ns (at most 0.07)
         fail slew/shift/SS: the same
   N/A   lock (no locked limits beside the clone), frozen, rebuilt,
         antenna, levels, faults, record (30 figures written to
         runs/signoff.csv, not compared)
   SIGNOFF FAIL l1d (not signed off): 26 passed; failed: electrical

.. list-table::
   :header-rows: 1

   * - Figure
     - runs/signoff_ready_path
     - This run
   * - Setup WNS at SS / TT / FF (ps)
     - +13.5 / +157.9 / +226.9
     - +11.1 / +151.3 / +221.5
   * - Hold at SS / TT / FF (ps)
     - +28.0 / +12.2 / +5.4
     - +22.3 / +12.3 / +5.9
   * - Port skew of ``clk`` at SS / TT / FF (ps, at most 58.8)
     - **64.5** / 54.9 / 49.7
     - 39.5 / 28.5 / 27.6
   * - Clock transition at TT (ps, at most 45)
     - **48.4**
     - 29.4
   * - Data transition, pins over 70 ps at SS
     - 0 (worst 69.9 ps)
     - **1** (``clkbuf_macro_5_0/A``, 80.4 ps)
   * - Static IR drop, VSS / VDD
     - 1.21% / 0.73%
     - 1.24% / 0.73%
   * - Power at TT on the workload (mW)
     - 62.85
     - 62.83
   * - Cells after synthesis (``size``) / placed
     - 71,665 / 105,169
     - 71,665 / 104,918
   * - Mutants, all / control
     - 96.7% / 85.0%
     - 96.7% / 85.0%

The port register of latest clock is now ``ready_q``, whose clock the
path ECO delays; the AXI registers lie inside the window. The worst setup
path at SS runs from ``refill[3]`` to the miss unit's ``fill_field[27]``,
as before (runs/signoff_clock_mend_paths.txt, written by
scripts/paths_excerpt.py). ``runs/signoff.csv`` holds this run's figures.

The slew miss
-------------

``clkbuf_macro_5_0`` is the far one of the two macro buffers on
``u_core.buffer_write_clk``, the net of the line buffer's write gate. The
buffers stand 21.6 um apart, and the trunk pass routed the net over
76.2 um on M5 and M6, as in the layout before, where that pin saw 68.9 ps.
What changed is the gate's own clock input (SS, flow's extraction of the
final databases):

.. list-table::
   :header-rows: 1

   * - Pin
     - runs/signoff_ready_path
     - This run
   * - ``u_core.u_gate_buffer_write.u_icg/CLK``
     - 16.3
     - 58.9
   * - ``delaybuf_2_clk/A``
     - 16.2
     - 56.4
   * - ``u_core.u_gate_axi.u_icg/CLK``
     - 63.4
     - 28.8
   * - ``clkbuf_macro_5_0/A``
     - 68.9
     - 80.4

The line buffer's clock gates hang on ``delaynet_1_clk``, the net that the
gate balance on the first global routes gave the AXI gate, 20 um west of
them across the line buffer macros. The detailed route took that net over
112 um, and at the start of the last ECO stage the AXI gate's clock pin
saw 78.0 ps and ``clkbuf_macro_5_0/A`` already 87.4 ps
(``5_5_eco_final_slew.txt``). That stage moved the net's driver
``delaybuf_1_clk`` from (131.5, 34.0) to (108.2, 24.8), the point that
makes the longer of its two nets shortest by half perimeter, beside the
AXI gate and 24 um from the line buffer gates; the net then held 60.9 um,
and the path ECO stages left the pin at 88.6 and then 80.4 ps. The ECO
stages leave a clock gate's place and master alone (``da84c1b``), so
nothing in them could repair the write gate's net. The miss is listed in
signoff/pending. No fix has been run.

Trial of a driver of its own for the moved gate
-----------------------------------------------

``3329af8`` gives a gate that the balance on the first global routes moves
up a copy of the upper net's driver, placed beside that driver, in place
of a branch of the upper net. ``make do-route ECO=0`` ran it from a copy
of this build's tree (``4_cts.odb``) through the detailed route (16:34 to
17:32), and the flow's extraction of ``5_2_route.odb`` then gave, at SS:

.. list-table::
   :header-rows: 1

   * - Figure
     - This run, detailed route
     - Trial, detailed route
   * - AXI gate against the register tree, first global routes (ps)
     - 17.7
     - -12.3
   * - AXI gate against the register tree, second global routes (ps)
     - 34.4
     - 7.3
   * - AXI gate against the register tree, detailed route (ps)
     - not measured
     - 9.8 (319.8 against 310.0)
   * - ``u_core.u_gate_buffer_write.u_icg/CLK`` (ps)
     - not measured
     - 15.9
   * - ``clkbuf_macro_5_0/A`` (ps)
     - 87.4 at the last ECO stage's start
     - 53.0
   * - ``u_core.u_gate_axi.u_icg/CLK`` (ps)
     - 78.0 at the last ECO stage's start
     - 36.3

The ECO stages, the views and the sign-off were not run on the trial, and
it is not a layout of its own.

Own checks
----------

The trunk share passes 243 of 267 non-leaf clock nets; ``delaynet_0_clk``
(64.6%) and ``delaynet_1_clk`` (83.6%), which the last ECO stage routed
again after its move, and ``ready_q``'s delayed leaf net (0.0%) are among
the 24 failures. The port skew check passes (0 failures, clock pin
transitions up to 34.3 ps at SS), the SLVT share is 3.7% of 104,918
cells, the scan chains shift (16 of 16, 10,395 scan flops), the four-state
simulation passes (187 samples), Liberty passes 8 of 8 arcs at each corner
and the floorplan check 161 of 161.

Not run or open
---------------

* ``electrical`` fails on one clock buffer input (80.4 ps at SS), listed in
  signoff/pending. The block is not signed off. The change of ``3329af8``
  has been taken through the detailed route only (above).
* The sign-off's ``lock`` check did not run in the clone's folder.
* Hold at FF is +5.9 ps, since the second path ECO pass repairs hold to
  5 ps.
* The ECO stages before the last two still count pin swaps that they do
  not apply in their summaries.
* Mutant 98 (control) survives and is held equivalent by reasoning (see
  the README), without a port-hash run.
