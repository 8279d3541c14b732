Runs
====

One row for each run that decided something. Setup and hold are at the slow
corner with the specification's derates and uncertainty; before the clock
tree the clocks are ideal and the parasitics are placement estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL and flow
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - :doc:`place_first`
     - ``cff4a51``, ``f79dab7``
     - detailed placement, timing repair stopped
     - -662.1
     - -1,858
     - -3.6 (ideal clocks)
     - not run
     - not run
     - 24,207 um2 (62%)

   * - :doc:`place_second`
     - ``172d023``, ``f79dab7``
     - detailed placement, worst 5% repaired
     - -153.8
     - -0.208
     - -7.4 (ideal clocks)
     - not run
     - not run
     - 23,699 um2 (61%)
   * - :doc:`place_second`
     - ``534038b``
     - detailed placement, worst 5% repaired
     - -0.96
     - -0.0016
     - -7.4 (ideal clocks)
     - not run
     - not run
     - 23,705 um2 (61%)

   * - :doc:`route_first`, :doc:`signoff_first`
     - ``172d023``, ``1fceb57``
     - detailed route stopped after 7 iterations, fill, GDS
     - -82.4 (sign-off, extracted)
     - -1.316
     - -47.4 (FF, sign-off)
     - 0
     - 1,234 router markers; deck: 5 rules beyond stock (596 markers)
     - 24,277 um2 (63%) after hold repair
   * - :doc:`rtl_names`
     - ``172d023``, ``d0a5b78`` (synthesis only)
     - synthesis, read into a database
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 20,240 um2 of cells and macros
   * - :doc:`signoff_full`
     - ``172d023``, ``fd62f40`` to ``c9da99d``
     - full rebuild: detailed route (20 iterations), ECO of 810 swaps,
       fill, GDS, views, sign-off
     - -38.1 (sign-off, extracted)
     - -0.667
     - -10.4 (FF, sign-off)
     - 0
     - 1 router marker; deck: no rule beyond stock
     - 24,106 um2 (62%)

   * - :doc:`signoff_clean`
     - ``172d023``, ``f74f4dc``
     - one ``make signoff`` from an empty build folder: detailed route
       (20 iterations), ECO of 615 swaps, fill, GDS, views, sign-off
     - -30.1 (sign-off, extracted)
     - -0.765
     - -33.4 (FF, sign-off)
     - 0
     - 1 router marker; deck: no rule beyond stock
     - 24,104 um2 (62%)
   * - :doc:`route_detours`
     - ``172d023``, ``f74f4dc`` and trials
     - global routes of the placed and clock-tree databases, repair
       trials
     - -113.3 after repair on the global routes and a second global
       route (trial, not taken)
     - -4.37
     - -2.1 (global routes)
     - 0
     - not run
     - detour 133,579 um; 89,588 um with way 1 mirrored (placement)
   * - :doc:`views_placed`
     - ``172d023``, ``53c3a1b``
     - detailed placement, hand-off views written from it
     - 0.0 (report_wns at placement)
     - 0.0
     - not read
     - not run
     - not run
     - 23,494 um2 (61%)
   * - :doc:`signoff_turned`
     - ``e3450c2``, ``e17a6ba`` with the fixes of ``88400a0`` and
       ``b0a18b6``
     - ``make signoff`` resumed twice on its build folder: repair on the
       first global routes, second global route, detailed route (0
       violations), ECO of 7 swaps, fill, GDS, views, sign-off
     - -31.7 (sign-off, extracted)
     - -0.341
     - +7.5 (FF, sign-off)
     - 0
     - 0 router markers; deck: no rule beyond stock
     - 24,629 um2 (64%)
   * - :doc:`signoff_turned`
     - ``e3450c2``, ``b0a18b6``
     - one uninterrupted ``make signoff`` from an empty build folder:
       repair to 40 ps on the first global routes, detailed route (0
       violations), ECO (no swap needed), fill, GDS, views, sign-off
     - -26.0 (sign-off, extracted)
     - -0.112
     - +8.5 (FF, sign-off)
     - 0
     - 0 router markers; deck: no rule beyond stock
     - 24,619 um2 (64%)
   * - :doc:`signoff_eco_route`
     - ``e06ec1b``, ``e06ec1b``
     - ``make signoff`` from an empty build folder, stopped in detailed
       routing when its machine was shut down; no record of its own, its
       global-route figures are in :doc:`signoff_eco_route`
     - -2.3 (second global routes)
     - 0.0
     - +12.9 (second global routes)
     - 0
     - not reached
     - not reached
   * - :doc:`signoff_eco_route`
     - ``e06ec1b``, ``f0e4934``
     - one uninterrupted ``make signoff`` from an empty build folder:
       detailed route (0 violations), sizing and buffering ECO with a new
       route of every net (0 violations), fill, GDS, views, sign-off
     - +13.6 (sign-off, extracted)
     - 0.0
     - +11.9 (FF, sign-off)
     - 0
     - 0 router markers; deck: no rule beyond stock
     - 24,602 um2 (64%)
   * - :doc:`signoff_release`
     - ``e06ec1b``, ``fa750af`` (release 1.0)
     - one uninterrupted ``make signoff`` from an empty build folder, the
       release run: detailed route, sizing and buffering ECO with
       placement estimates for new nets and a new route of every net (0
       violations), fill, GDS, views, sign-off
     - -8.5 (sign-off, extracted, 1 endpoint)
     - -0.0085
     - +10.1 (FF, sign-off)
     - 0
     - 0 router markers; deck: no rule beyond stock
     - 24,674 um2 (64%)
   * - :doc:`signoff_release`
     - ``f6fb006`` stage on the routes of ``fa750af``
     - trial: the last swap stage, the final stage and ``signoff run
       --only slack,electrical`` on the release run's ECO routes
     - +0.6 (sign-off, extracted)
     - 0.0
     - +10.1 (FF, sign-off)
     - 0
     - not run
     - not read
   * - :doc:`signoff_reroute`
     - ``dd2b9ad`` stage on the routes of ``fa750af``
     - trial: the last ECO stage with one resize and the route of its two
       nets, the final stage and ``signoff run --only
       slack,electrical,routing`` on the release run's ECO routes
     - +0.7 (sign-off, extracted)
     - 0.0
     - +10.1 (FF, sign-off)
     - 0
     - 0 router markers; deck not run
     - not read
   * - :doc:`signoff_reroute`
     - ``e06ec1b``, ``51a1fea``
     - one uninterrupted ``make signoff`` from an empty build folder:
       detailed route, sizing and buffering ECO with a new route of every
       net, last ECO with one resize and the route of its nets (0
       violations), fill, GDS, views, sign-off: ``SIGNOFF OPEN``, only the
       pending dirty-miss goal open
     - +1.7 (sign-off, extracted)
     - 0.0
     - +11.2 (FF, sign-off)
     - 0
     - 0 router markers; deck: no rule beyond stock
     - 24,674 um2 (64%)
   * - :doc:`signoff_miss_path`
     - ``0efe50d``, ``fc4408c``
     - ``make signoff`` of the miss-path change, stopped in the new route
       of the sizing and buffering ECO: detailed route with 23 markers at
       the west request pins, ECO repair
     - +0.3 (ECO repair, extracted and estimated)
     - 0.0
     - +10.1 (ECO repair, SS)
     - 0
     - 23 router markers after the first detailed route; deck not run
     - 23,800 um2 (62%) at placement
   * - :doc:`signoff_port_chains`
     - ``1a23987``, ``446764b``
     - uninterrupted ``make signoff`` of the miss-path RTL with padded port
       chains: SIGNOFF FAIL on data transition alone (8 pins, worst 75.8 ps)
     - +0.3 (sign-off, SS)
     - 0.0
     - +11.0 (sign-off, FF)
     - 0
     - sign-off ``drc``, ``lvs`` and ``routing`` pass (0 markers)
     - 24,973 um2 (65%) in the final database

   * - :doc:`signoff_long_nets`
     - ``1a23987``, ``2735401``
     - uninterrupted ``make signoff`` with long nets buffered in the last
       ECO stage: SIGNOFF PASS (28 checks); own check of the trunk share
       fails (114 of 245)
     - +0.4 (sign-off, SS)
     - 0.0
     - +10.9 (sign-off, FF)
     - 0
     - sign-off ``drc``, ``lvs`` and ``routing`` pass (0 markers)
     - 24,839 um2 (64%) of cells and macros, without taps and fill

   * - :doc:`trunk_share`
     - ``1a23987``, ``2735401``
     - trials on the databases of the run above: trunk nets routed again
       with and without their spacing rule; a tree with groups of eight;
       the trunk routed alone, with M2 to M4 blocked outside its pins
       (224 of 245); later, smaller group buffers (up to 234 of 245)
     - +12.9 (groups of eight, second global route)
     - 0.0
     - +12.3 (same)
     - 0
     - 0 router markers after each trial route
     - not measured

   * - :doc:`signoff_trunk_first`
     - ``1a23987``, ``11efc16`` then ``eec7564``
     - ``make signoff`` with the trunk routed first: SIGNOFF FAIL on setup
       at SS (-0.24 ps); taken on from the last ECO with one more swap
       stage: SIGNOFF PASS (28 checks); own check of the trunk share fails
       (224 of 245)
     - +3.9 (sign-off, SS)
     - 0.0
     - +8.3 (sign-off, FF)
     - 0
     - sign-off ``drc``, ``lvs`` and ``routing`` pass (0 markers)
     - 24,852 um2 (65%) of cells and macros, without taps and fill
   * - :doc:`signoff_head`
     - ``1a23987``, ``3fafd59``
     - ``make signoff`` uninterrupted from a clean clone: SIGNOFF PASS (28
       checks), every figure equal to the resumed run above; own check of
       the trunk share fails (224 of 245)
     - +3.9 (sign-off, SS)
     - 0.0
     - +8.3 (sign-off, FF)
     - 0
     - sign-off ``drc``, ``lvs`` and ``routing`` pass (0 markers)
     - 24,852 um2 (65%) of cells and macros, without taps and fill

   * - :doc:`signoff_group6`
     - ``1a23987``, ``aa55982`` then ``c8b127a`` and ``fa4cdaf``
     - ``make signoff`` with BUFx6f group buffers: the last ECO stage's
       route stopped twice on a pin without access point (DRT-1231); taken
       on with that stage routing such nets again: SIGNOFF PASS (28
       checks); trunk share 229 of 245, fails
     - +3.4 (sign-off, SS)
     - 0.0
     - +9.0 (sign-off, FF)
     - 0
     - sign-off ``drc``, ``lvs`` and ``routing`` pass (0 markers)
     - not taken

   * - :doc:`clock_coupling`
     - ``1a23987``, ``fa4cdaf`` and ``2735401``
     - trial on the final databases of runs/signoff_group6 and
       runs/signoff_long_nets: the clock nets' coupling capacitance scaled
       for early and late paths; at 0.5 / 1.5 setup at SS fails in both
       and hold at FF fails without the trunk's spacing rule
     - -14.6 (0.5 / 1.5, fa4cdaf)
     - -1.3
     - -10.2 between registers at FF (same)
     - not run
     - not run
     - not measured

   * - :doc:`signoff_trunk_spacing`
     - ``1a23987``, ``fbf78cb`` (branch)
     - ``make signoff`` with the trunk's double-spacing rule restored,
       stopped in the ECO repair stage: second global routes -0.7 ps,
       174 slew misses after the detailed route (66 without the rule),
       trunk share 226 of 245 after it
     - +6.7 (routed, extracted, before the ECO)
     - 0.0
     - -73.1 (before hold repair)
     - 0
     - detailed route 0 markers; sign-off not reached
     - not taken

   * - :doc:`signoff_eco_retry`
     - ``1a23987``, ``83e6b5f`` (flow of ``fa4cdaf``)
     - ``make signoff`` uninterrupted from a clean clone of the head flow:
       the last ECO stage routed two nets again for pin access by itself;
       SIGNOFF PASS (28 checks), every figure equal to runs/signoff_group6;
       own check of the trunk share fails (229 of 245)
     - +3.4 (sign-off, SS)
     - 0.0
     - +9.0 (sign-off, FF)
     - 0
     - sign-off ``drc``, ``lvs`` and ``routing`` pass (0 markers)
     - not taken

   * - :doc:`signoff_release_1_1`
     - ``1a23987``, ``9228cec`` (flow of ``fa4cdaf``)
     - release run of 1.1: ``make signoff`` uninterrupted from a clean
       clone, every database equal to runs/signoff_eco_retry; SIGNOFF PASS
       (28 checks); ``--release``: SIGNOFF PASS (29 checks, record equal); own trunk check fails (229 of 245)
     - +3.4 (sign-off, SS)
     - 0.0
     - +9.0 (sign-off, FF)
     - 0
     - sign-off ``drc``, ``lvs`` and ``routing`` pass (0 markers)
     - not taken
   * - :doc:`signoff_rtl_mends`
     - ``588dd09``, ``81615f4``
     - three RTL mends and seven store buffer entries, from synthesis to
       the sign-off in three starts; SIGNOFF FAIL: the last ECO stage
       inverted one net (equiv, rtl, gatesim), setup -11.8 ps at SS, hold
       -7.2 ps at FF, slew and port skew at the AXI clock gate
     - -11.8 (sign-off, SS)
     - -0.025
     - -7.2 (sign-off, FF)
     - 0
     - sign-off ``drc``, ``lvs`` and ``routing`` pass (0 markers)
     - 25,591 um2 (66%)
   * - :doc:`signoff_clock_gates`
     - ``588dd09``, ``e2497cd``
     - register clock gates sized and the AXI gate's tree moved up a cell;
       global placement to the sign-off; SIGNOFF FAIL, 25 checks pass:
       setup on the clock gate enables, one hold path at FF, two slews at
       70.15 ps, one router marker
     - -22.0 (sign-off, SS)
     - -0.073
     - -2.0 (sign-off, FF)
     - 0
     - sign-off ``drc`` and ``lvs`` pass, ``routing`` 1 marker
     - 25,473 um2 (66%)
   * - :doc:`trunk_structure`
     - ``1a23987``, ``dc47496`` (branch ``trunk-structure-ndr``)
     - group buffers stand back to 6 um a pin, with the trunk's spacing
       rule: tree, global routes and trunk pass only; 245 of 247 trunk
       nets at 95% after the trunk pass
     - +12.3 (second global routes)
     - 0.0
     - +10.0 (second global routes)
     - 0
     - trunk pass 0 markers; detailed route not run
     - not taken
   * - :doc:`store_streams`
     - ``588dd09``, bench of ``ba81bc8`` and ``0737c50``; RTL of
       ``c2f134e``
     - testbench only: 256-bit store hits that move among three or more
       rows of one set run at 20.85 to 24.80 GB/s over seeds 1 to 100 (A0
       A1 B0 B1 in turn 21.13), and 25.99 to 26.81 GB/s in a random 1:1
       mix with loads, against the 27.0 GB/s target; A0 B0 in turn 27.10.
       At ``c2f134e``, where a drain closes its entry to the merge instead
       of waiting for stores, every stream runs at 27.10 GB/s; synthesis
       only, no layout
     - not timed (+44.9 on the synthesized netlist without wires)
     - not timed
     - not timed
     - not run
     - not run
     - 21,128 um2 after synthesis at ``c2f134e``
   * - :doc:`signoff_enable_copies`
     - ``588dd09``, ``d91ee5c`` (signed off at ``6c02610``)
     - path ECO on the routed database of the run at ``e2497cd``: the
       clock gates' own copy of their enable's last four gates, a 30 ps
       clock delay on ``ready_q``, two passes; SIGNOFF PASS, 28 checks
     - +17.6 (sign-off, SS)
     - 0.0
     - +10.3 (sign-off, FF)
     - 0
     - sign-off ``drc``, ``lvs`` and ``routing`` pass, 0 markers
     - 25,486 um2 (66%)
   * - :doc:`bench_way_disable`
     - ``a9431bb`` and ``588dd09``, bench of ``f670f57``
     - testbench only: ``+test=way_disable`` fails on the RTL before the
       mends at seeds 1 to 64, its random phase included, and its
       ``presetn`` case hangs the set at all seven offsets at 63 of 64
       seeds. The head passes in 68,519 cycles at seed 1 (was 48,834)
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not measured
   * - :doc:`signoff_release_1_2`
     - ``588dd09``, ``4f735c1`` (flow of ``d91ee5c``, routing at 13
       threads)
     - release run of 1.2: ``make signoff`` from a clean clone to the GDS,
       then the views and ``signoff run --release`` side by side; every
       database equal to runs/signoff_enable_copies; SIGNOFF PASS (29
       checks, record equal); own trunk check fails (240 of 273)
     - +17.6 (sign-off, SS)
     - 0.0
     - +10.3 (sign-off, FF)
     - 0
     - sign-off ``drc``, ``lvs`` and ``routing`` pass (0 markers)
     - not taken

   * - :doc:`signoff_ready_path`
     - ``251cd84`` (the fill's store buffer query off the path to
       ``req_ready``), flow of ``ef11d17``
     - full sign-off of the head: SIGNOFF FAIL on ``clocks`` alone (port
       skew of ``clk`` 64.5 ps, clock transition 48.4 ps at TT), listed in
       signoff/pending; the layout of ``da84c1b`` before it also failed
       setup (-5.2) and one slew; own trunk check 248 of 267
     - +13.5 (sign-off, SS)
     - 0.0
     - +5.4 (sign-off, FF)
     - 0
     - sign-off ``drc``, ``lvs`` and ``routing`` pass (0 markers)
     - 13,257 um2 of cells (66.8% with the macros)

   * - :doc:`signoff_clock_mend`
     - ``251cd84``, flow of ``2c54e52`` (split leaves, gate balance on the
       first global routes)
     - one ``make final`` from a clean clone, views and ``signoff run
       --record`` on its build: SIGNOFF FAIL on ``electrical`` alone (one
       clock buffer input at 80.4 ps at SS), listed in signoff/pending;
       ``clocks`` passes (port skew of ``clk`` 39.5 ps, clock transition
       29.4 ps at TT); own trunk check 243 of 267
     - +11.1 (sign-off, SS)
     - 0.0
     - +5.9 (sign-off, FF)
     - 0
     - sign-off ``drc``, ``lvs`` and ``routing`` pass (0 markers)
     - 13,243 um2 of cells (66.7% with the macros)

Flow
----

``make place`` takes the block through detailed placement, and ``make cts``,
``make grt``, ``make route``, ``make final`` and ``make views`` continue to
the clock tree, global routing, detailed routing, GDS and the hand-off views.
Global routing runs twice. On the first routes a register clock gate whose
registers come more than 28 ps after the register tree at SS moves one tree
cell up, and its nets are routed again incrementally. Slew, setup and hold
are then repaired on the parasitics of the first routes, read back from
SPEF, and the block is routed again. Each tree's insertion delay is reported on both routes
(``build/flow/reports/5_*_clock_trees.txt``).

The detailed route takes the clock trunk nets first and alone, with M2 to M4
blocked outside 0.15 um of their pins (``flow/trunk_route.tcl``), and then
routes every other net round them in a session of its own.

Four ECO stages follow on the extracted wires:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Stage
     - What it does
   * - ``5_3_eco``
     - Swaps cells between LVT and SLVT where setup fails. It needs no new
       routing. ``ECO=0`` leaves it out.
   * - ``5_4_eco_repair``
     - Slew, setup and hold repair, then a new detailed route of every
       signal net from updated guides, the trunk first, because routing
       only the changed nets over the old wires did not converge.
       ``ECO_REPAIR=0`` leaves it out.
   * - ``5_5_eco_final``
     - Swaps cells to SLVT on the new routes for setup and swaps the drivers
       of nets whose loads see over 70 ps. A driver that is SLVT already is
       resized to the smallest stronger cell of its family that keeps its
       loads under 56 ps on its present wire. Where no cell does, a data net
       gets a buffer of its driver's master and a clock net's driver moves,
       to the legal point off the macros that makes the longer of the two
       nets it joins the shortest. Only the nets of the resized, new and
       moved cells are routed again (``flow/eco_reroute.tcl``,
       ``flow/eco_reroute_route.sh``). When that route stops on a pin that
       has lost its access point, the net on that pin is routed again too,
       up to ``ECO_RIP_LIMIT`` nets. The moved clock cell's nets are not
       routed by the trunk pass.
   * - ``5_6_eco_swaps``
     - Swaps cells to SLVT once more for setup, to a margin of 2 ps, since
       the route of the stage before gives back some of what its swaps won.

``make picture-final`` draws the layout picture from the final database.
``make signoff`` rebuilds everything, runs the sign-off command and, beside
it, the own checks (``make own-checks``: clock trunk share, SLVT share,
port-register skew and insertion delay, the scan shift simulation through
every chain, the four-state simulation, the Liberty views against the
block's own timing at each corner, and the floorplan checks).
``SIGNOFF_ARGS=--record`` renews ``runs/signoff.csv``. ``make do-eco``,
``do-final``, ``do-views`` and ``do-signoff`` repeat one step on the
databases as they stand. ``make macro-paths`` reports the setup and hold
slack at the macro pins by class and the macro clock arrival on the final
database. ``make do-views VIEW_INPUT=build/flow/results/3_place.odb
VIEWS_DIR=build/flow/views_place`` writes the views from the placement, to
try the scripts without a routed database, and ``make
check-liberty-underated`` shows that the Liberty check refuses a model
without the derates. ``scripts/paths_excerpt.py`` writes the worst setup,
hold and transition paths of a sign-off run for this folder, and
``scripts/route_detours.py`` (under ``openroad -python``) measures how far
the global routes of a database run beyond their nets' half perimeters.

Run times
---------

Wall-clock times of ``make signoff`` on this machine's 15 cores:

.. list-table::
   :header-rows: 1
   :widths: 16 30 14 40

   * - Commit
     - Record
     - Time
     - Note
   * - ``f74f4dc``
     - :doc:`signoff_clean`
     - 2 h 54 min
     -
   * - ``b0a18b6``
     - :doc:`signoff_turned`
     - 1 h 57 min
     -
   * - ``f0e4934``
     - :doc:`signoff_eco_route`
     - 2 h 25 min
     - new route of every net in the ECO stage
   * - ``fa750af``
     - :doc:`signoff_release`
     - 2 h 15 min
     - release 1.0
   * - ``51a1fea``
     - :doc:`signoff_reroute`
     - 2 h 58 min
     - last ECO stage; another full run shared the machine
   * - ``446764b``
     - :doc:`signoff_port_chains`
     - 2 h 16 min
     -
   * - ``2735401``
     - :doc:`signoff_long_nets`
     - 3 h 20 min
     - trials shared the machine
   * - ``11efc16``
     - :doc:`signoff_trunk_first`
     - 2 h 37 min
     - trunk routed first
   * - ``3fafd59``
     - :doc:`signoff_head`
     - 3 h 17 min
     - another full run and trials shared the machine
   * - ``83e6b5f``
     - :doc:`signoff_eco_retry`
     - 6 h 10 min
     - 54 min of it the sign-off; another full run shared the machine for
       its first 3 h 40 min

Release 1.0
-----------

Release 1.0 is commit ``fa750af``, taken through its release run
(runs/signoff_release). It contains the RTL (frozen at ``172d023``, with the
input-path changes ``e3450c2`` and ``e06ec1b``), the testbench, reference and
Murphi models, the constraints of modes ``func`` and ``shift``, the flow from
synthesis to the hand-off views, the sign-off configuration with the
specification's locked limits, and the integration notes. ``make views``
builds the hand-off views from a clean checkout: GDS with fill, the final
netlist with and without supply pins, the LEF abstract, Liberty models at
SS, TT and FF with their derates, SPEF per corner, the SDC of each mode and
the trunk-share list (doc/integration.rst). None of them is committed.

The block is not signed off in this release. Open, each with its figure
and cause: setup at SS (-8.5 ps, one path), data slew at SS (6 pins up to
76.0 ps), the dirty-miss rate (0.113 against 0.125), and the clock trunk
share (118 of 247 nets). The first two are closed after the release by
the last ECO stage (``f6fb006``, ``dd2b9ad``), which the run at ``51a1fea``
took through a full ``make signoff`` (runs/signoff_reroute). The dirty-miss
rate is met by the change of the refill and eviction path (0.145 in the
sign-off's bench), first taken through a full run in
runs/signoff_port_chains. The trunk share stays open, with its row in
``signoff/pending``.

The level is flat, so flat timing across a hierarchy does not apply: there is
one netlist and one set of parasitics, and the sign-off times them whole.

Records
-------

.. toctree::
   :maxdepth: 1

   flow_bringup
   place_first
   place_second
   bench_first
   route_first
   signoff_first
   rtl_names
   signoff_full
   signoff_clean
   route_detours
   views_placed
   signoff_turned
   signoff_eco_route
   signoff_release
   signoff_reroute
   signoff_miss_path
   signoff_port_chains
   signoff_long_nets
   trunk_share
   signoff_trunk_first
   signoff_head
   signoff_group6
   clock_coupling
   signoff_trunk_spacing
   signoff_eco_retry
   signoff_release_1_1
   signoff_release_1_2
   trunk_structure
   signoff_rtl_mends
   signoff_clock_gates
   store_streams
   signoff_enable_copies
   bench_way_disable
   signoff_ready_path
   signoff_clock_mend
