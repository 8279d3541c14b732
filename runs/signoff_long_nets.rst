Run at 2735401: long nets buffered in the last ECO stage
========================================================

One uninterrupted ``make signoff SIGNOFF_ARGS=--record`` from a clean clone
of ``2735401`` with an empty build folder, from 17:30 to 20:50 (3 h 20 min
on 15 cores, 12 threads for routing, 8 for the sign-off, 4 for the other
stages). The trials of runs/trunk_share shared the machine with it from
the clock tree stage to the views, so its stage times are longer than
those of runs/signoff_port_chains; its reports are not affected, since
every stage runs at a fixed thread count.

Against the run at ``446764b`` (runs/signoff_port_chains) the RTL is the
same. The flow changes in two places, each for a miss of that run:

* The last ECO stage (``a3e105e``) buffers a data net whose driver no
  stronger cell brings under its aim, and moves the driver of a slow clock
  net. The buffer or the moved driver goes to the legal point off the
  macros and their halo that makes the longer of its two nets the
  shortest, and only the nets of the new and moved cells are routed again.
  That run left 8 pins over 70 ps at SS on four long data nets and on the
  clock branch to the north macro buffers.
* The Liberty views (``2735401``) read the SPEF again after
  ``write_timing_model``, which leaves the timer with other parasitics.
  The fast view's ``axi_arvalid`` early clock-to-output had come out
  2.4 ps under the block's own timing.

Sign-off's own lines
--------------------

::

   PASS  lock, size, structure, design, bench, coverage, equiv, crossings,
         gatesim, lvs, grid, power, placement, electrical, parasitics,
         corners, slack, mutants, macros, drc, rtl, clocks, constrained,
         exceptions, sdc, ir, routing, goals
   SIGNOFF PASS l1d: 28 passed; not applicable: frozen, antenna, rebuilt,
         levels, faults, record

Figures from the sign-off's report: setup +0.4 ps at SS
(``u_core.query_set[8]`` to ``u_core.u_lookup.line_dirty[107][0]``),
+153.6 ps at TT, +212.6 ps at FF; hold +27.5, +16.6 and +10.9 ps at SS, TT
and FF; data transition 0 pins over 70 ps, worst 69.7 ps at SS
(``_080507_/C2``); clock slew 37.1 ps at TT; port-register skew 26.0 ps of
58.8 ps at SS; dirty-miss rate 0.145, hit throughput 27.18 GB/s, latency 5
cycles; IR drop 1.50% (VSS) and 0.98% (VDD); power 63.5 mW; DRC, LVS and
routing pass with 0 router markers; 98,924 cells in the final database,
702,654 um of wire. The worst setup, hold and transition paths are in
``signoff_long_nets_paths.txt`` (scripts/paths_excerpt.py).

Own checks (``make own-checks`` in the same run): SLVT 3.6% of 98,924
cells, pass; port registers and clock pins 0 failures, pass; scan shift 16
of 16 chains through 9,648 scan flops, pass; four-state simulation 187
samples of 9 control outputs, pass; Liberty views 8 of 8 arcs at SS, TT
and FF, pass; floorplan 162 of 162 at global and at legal placement, pass;
clock trunk share 114 of 245 non-leaf nets at 95% on M5 to M7 (94.4% of
6,091 um), fail. The trunk share is the one item left open
(runs/trunk_share).

The last ECO stage
------------------

Through the sizing and buffering ECO every report equals that of the run
at ``446764b``, so the last stage started from the same 9 pins over 70 ps.
Its report (``5_5_eco_final_reroute.txt``)::

   buffered wire53043 net52911 BUFx10_ASAP7_75t_SL 103.907 103.235
   buffered wire58655 net58523 BUFx6f_ASAP7_75t_SL 138.452 123.795
   buffered wire58560 net58428 BUFx6f_ASAP7_75t_SL 174.598 158.747
   buffered wire58950 net58818 BUFx6f_ASAP7_75t_SL 138.548 129.465
   moved clkbuf_5_15_0_clk_regs BUFx12f_ASAP7_75t_L 104.078 90.595, legal at 104.058 90.99
   cells resized: 0, buffers inserted: 4, cells moved: 1, nets routed again: 10
   after the route of the resized cells, extracted: setup WNS 0.4 ps, TNS 0.0 ps,
     hold worst -69.6 ps, slew misses 0, capacitance misses 0

The moved clock buffer drives the branch to the north macro buffers,
whose routed wire is now 71.2 um (88.8 um before). The hold figure in
these lines is timed with the scan enable under the functional
constraints, so shift paths count at the functional period; the ECO
repairs hold with the scan enable free, and the sign-off's hold is
+10.9 ps at FF. The label "after the route of the resized cells" also
covers buffered and moved cells; it was not reworded for this run.

.. list-table::
   :header-rows: 1

   * - Figure
     - run at ``446764b`` (runs/signoff_port_chains)
     - this run
   * - synthesis to the sizing and buffering ECO
     - reports as listed there
     - identical reports
   * - last ECO stage
     - 4 threshold-voltage swaps; no resize under its aim, no net routed
     - 4 threshold-voltage swaps, then 4 buffers and 1 clock driver moved;
       10 nets routed again (0 markers)
   * - data pins over 70 ps at SS, TT, FF
     - 8, 4, 4 (worst 75.8 ps)
     - 0, 0, 0 (worst 69.7 ps)
   * - setup at SS, TT, FF
     - +0.3, +154.8, +212.1 ps
     - +0.4, +153.6, +212.6 ps
   * - hold at SS, TT, FF
     - +27.8, +17.4, +11.0 ps
     - +27.5, +16.6, +10.9 ps
   * - fast Liberty view, ``axi_arvalid`` early clock-to-output
     - 229.1 ps against 231.5 ps, fail
     - 231.5 ps against 231.5 ps, pass
   * - sign-off
     - SIGNOFF FAIL on electrical
     - SIGNOFF PASS
   * - trunk share
     - 116 of 245
     - 114 of 245

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis to legal placement
     - 670 s
     - 65,831 cells after synthesis; WNS -3.2 ps, TNS -5.0 ps at placement
   * - clock tree, setup and hold repair
     - 749 s
     -
   * - first and second global route with repair
     - 1,017 s
     -
   * - detailed route
     - 2,501 s
     - 0 markers after 8 iterations (30,216, 5,936, 4,278, 114, 14, 2, 2, 0)
   * - ECO (threshold-voltage swaps)
     - 160 s
     - extracted WNS +4.9 ps, 68 slew misses
   * - ECO (sizing and buffering, route of the changed nets)
     - 2,778 s
     - 945 cells, 1,816 nets; after its route WNS +0.3 ps, 9 slew misses
   * - last ECO stage
     - 1,091 s
     - 4 swaps (9 to 8 slew misses), then 4 buffers and 1 clock driver
       moved, 10 nets routed again; 0 slew misses on extraction
   * - fill, GDS, views
     - 1,101 s
     -
   * - sign-off and own checks
     - about 33 min
     - SIGNOFF PASS; own checks pass but the trunk share

What is left
------------

* Clock trunk share (own check): 131 of 245 non-leaf clock nets under 95%
  on M5 to M7. The cause and two trials are in runs/trunk_share. The row
  stays in ``signoff/pending``.
* The last ECO stage reads the driver of a slow clock net as a cell with
  one input. If a clock gate (several inputs) ever drives such a net, the
  stage stops with an error rather than moving it; no clock gate did in
  this run.
* Five mutants survive (0, 3, 90, 100 and 105 in the sign-off's list), and
  the item passes at 28 of 30 and 17 of 20. runs/bench_first gives the
  reasons for the survivors of earlier draws, on the RTL before the
  miss-path change; these five were not traced against them here.
  Survivor 90 (``yield_count == '0`` stuck at 1, the pause of the fill
  engine after a fill) lay in logic that the miss-path change added, and
  no test saw it: ``+test=miss`` printed the dirty-miss rate for the
  sign-off's goal but did not judge it. After this run the bench fails
  that test below the specification's 0.125 lines a cycle. It passes on
  the RTL at seeds 1 to 16 (0.140 to 0.146) and fails on the mutant (0.102),
  and the sign-off's mutants item on the changed bench (``--only
  mutants``, not part of this run) catches 28 of 30 and 18 of 20 with
  survivors 0, 3, 100 and 105.
