Clean rebuild and sign-off in one make
======================================

This is the first uninterrupted ``make signoff SIGNOFF_ARGS=--record`` of
``l1d`` at one commit, ``f74f4dc``, in a fresh clone with an empty build
folder: synthesis, floorplan, placement, scan, the clock tree, global and
detailed routing, the threshold-voltage ECO, fill, GDS, the hand-off views,
the sign-off command and the project's own checks, with nothing pulled in
or started again by hand. The RTL is the frozen one (``172d023``). Against
the full rebuild before it (runs/signoff_full) the flow differs in one
change of the clock-tree stage (``e5609c4``): flops that the tree builder
hangs directly on a branch net join the leaf groups.

How the run went
----------------

The clone lay outside the project's workspace, so the sign-off's ``lock``
item had nothing to compare there (N/A below). It was run on its own in the
workspace at the same commit (``signoff run signoff/l1d.toml --only lock``)
and passed, 2 of 2 items.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 209 s
     - 63,570 cells
   * - floorplan
     - 31 s
     - core 240.570 x 160.380 um at 53.0%
   * - global placement, scan stitch
     - 409 s
     - 16 chains
   * - placement repair, timing repair, legalisation
     - 269 s
     - 23,494 um2, 61%
   * - clock tree
     - 145 s
     - 157 group buffers under 46 branch nets
   * - setup repair after the tree
     - 388 s
     - WNS 0.0 ps at placement estimates (from -69.6)
   * - hold repair
     - 540 s
     - 5,466 cells; 277 of them on 195 of the 1,494 macro inputs; hold
       7.2 ps at placement estimates (10 ps asked)
   * - global route
     - 563 s
     - no overflow, 930,571 um; on its estimates WNS -84.2 ps, hold
       -33.5 ps
   * - detailed route, 20 iterations
     - 4,334 s
     - 1 violation left (M4 spacing at ``u_core.u_tag1.u_macro``, net
       ``u_core.u_tag0.read_data[0]``, as in runs/signoff_full);
       770,399 um
   * - ECO, threshold-voltage swaps
     - 412 s
     - 615 cells: WNS -94.2 to -5.7 ps on its own extraction
   * - fill, database, GDS
     - 79 s
     - 24,104 um2, 62%
   * - views (LEF, SPEF, Liberty at SS and at FF, one corner a session)
     - 621 s
     -
   * - sign-off (``-j 8``)
     - 2,423 s
     - below

The ECO's summary (``reports/5_3_eco_timing.txt``; its hold figure is
taken with the port budgets at the mean arrival, which is not the
sign-off's hold)::

    routed, extracted: setup WNS -94.2 ps, TNS -8928.3 ps, hold worst -137.0 ps, slew misses 2569, capacitance misses 0
    after threshold-voltage swaps: setup WNS -5.7 ps, TNS -29.8 ps, hold worst -141.1 ps, slew misses 2557, capacitance misses 0
    cells swapped to another threshold voltage: 615

The macro clock pins at placement estimates (``reports/4_cts_macros.txt``,
review finding R8): at SS the data ways come 0.5 to 25.4 ps after the
registers' mean of 345.1 ps, the tags 18.9 and 25.7 ps, and the line
buffer 41.3 to 42.2 ps; at FF 5.2 to 27.9 ps after the mean of 211.4 ps.

Sign-off
--------

The report as printed, with the mutants' survivor notes and the longer
pending texts cut::

    signoff 1.6d: l1d (block, asap7); logs in build/signoff_full
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   lock         (the clone lay outside the workspace; see above)
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 57 s
    PASS  structure    7 of 7 items passed, 69 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 134 s
    PASS  design       14 of 14 items passed, 137 s
    PASS  bench        16 of 16 items passed, 138 s
    PASS  crossings    6 of 6 items passed, 166 s
    PASS  coverage     3 of 3 items passed, 180 s
    PASS  equiv        6 of 6 items passed, 243 s
    PASS  grid         7 of 7 items passed, 594 s
    PASS  lvs          7 of 7 items passed, 767 s
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  parasitics   3 of 3 items passed, 841 s
    OPEN  electrical   13 of 19 items passed, 842 s
            fail slew/func/SS: 2557 pins over; worst place48876/A 0.2849 ns (at most 0.07), wire54268/A 0.2789 ns (at most 0.07)
            fail slew/func/TT: 1152 pins over; worst place48876/A 0.27 ns (at most 0.07), wire54268/A 0.2536 ns (at most 0.07)
            fail slew/func/FF: 897 pins over; worst place48876/A 0.2627 ns (at most 0.07), wire54268/A 0.2411 ns (at most 0.07)
            fail slew/shift/SS, TT, FF: as in func
    OPEN  slack        32 of 39 items passed, 845 s
            fail setup/func/SS: -0.030133 ns (at least 0), req_valid to u_core.u_lookup.head[122]$_DFFE_PP_/D; 58 of 20386 endpoints miss, by 0.765 ns in all
            fail hold/func/SS: -0.014296 ns (at least 0), u_core.u_miss_unit.staging[127]$_DFFE_PP_/QN to u_core.data_row[373]$_DFFE_PP_/SI; 64 of 20378 endpoints miss, by 0.3426 ns in all
            fail hold/func/TT: -0.027865 ns (at least 0), u_core.u_miss_unit.staging[127]$_DFFE_PP_/QN to u_core.data_row[373]$_DFFE_PP_/SI; 423 of 20378 endpoints miss, by 3.71 ns in all
            fail hold/func/FF: -0.033383 ns (at least 0), u_core.fill_data[92]$_DFFE_PP_/QN to u_core.u_store_buffer.image[3][92]$_DFFE_PP_/D; 865 of 20378 endpoints miss, by 10.47 ns in all
            fail hold/shift/SS, TT, FF: as in func
    PASS  corners      11 of 11 items passed, 845 s
    PASS  gatesim      24 of 24 items passed, 890 s
    PASS  power        4 of 4 items passed, 959 s
    PASS  macros       15 of 15 items passed, 1118 s
    PASS  ir           2 of 2 items passed, 1614 s
            note: static, with ideal supplies: VDD over its 30 pin shapes on M9; VSS over its 30 pin shapes on M9
    PASS  drc          3 of 3 items passed, 1995 s
            note: the deck ran on 85 of the die's 425 windows; --seed draws others
            note: 51097 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  exceptions   3 of 3 items passed, 2103 s
    OPEN  clocks       14 of 16 items passed, 2104 s
            fail slew/func/TT: 49.947 ps (at most 45), u_core.data_row[360]$_DFFE_PP_/CLK; 1 of 9511 pins over
            fail slew/shift/TT: 49.947 ps (at most 45), u_core.data_row[360]$_DFFE_PP_/CLK; 1 of 9511 pins over
    PASS  constrained  19 of 19 items passed, 2104 s
    PASS  sdc          23 of 23 items passed, 2106 s
    PASS  mutants      2 of 2 items passed, 2141 s
    PASS  rtl          7 of 7 items passed, 2296 s
            note: not a full proof: 7 of 30669 compare points rest on 20000 random cycles
    OPEN  routing      5 of 6 items passed, 2423 s
            fail rules/Metal_Spacing/M4: 1 in build/signoff_full/routing/violations.txt: inst:u_core.u_tag1.u_macro and u_core.u_tag0.read_data[0] at 123.159 139.848 um
    N/A   levels       no macro is a hardened block with a gds and no netlist
    OPEN  goals        2 of 3 items passed, 0 s
            fail bench_dirty_miss_lines_per_cycle: 0.113 (at least 0.125)
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN l1d (not signed off): 22 passed; open: routing, slack, clocks, electrical, goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every failing item stands under a row of ``signoff/pending``, so the
report reads OPEN, not FAIL. Power is 62.9 mW (``runs/signoff.csv``).
Against runs/signoff_full: ``drc`` and ``lvs`` pass (their stale pending
rows had gone with that record); clock pins over 45 ps fell from 13 to 1
(96.5 to 49.9 ps), which is ``e5609c4``; setup moved from -38.1 to
-30.1 ps; hold got worse (-10.4 to -33.4 ps at FF, and SS now misses
too), and slew misses rose from 2,473 to 2,557. The hold repair left
7.2 ps at placement estimates, and the global routes already read
-33.5 ps, so the routes, not the repair, moved hold: on the global routes
the register tree runs up to 103 ps behind the gated miss-path tree at FF
(below). The misses and their causes:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - ``electrical`` slew
     - 2,557 pins over 70 ps at SS, worst 284.9 ps
     - nets that the global router sends around the busy rows under the
       data macros (runs/route_detours); the repairs before routing see
       their half perimeter only, and the ECO does not buffer
   * - ``slack`` setup, func, SS
     - -30.1 ps, 58 endpoints, TNS -0.765 ns
     - the same detours; the ECO swapped 615 cells and has no buffering or
       sizing
   * - ``slack`` hold, SS, TT and FF
     - -14.3 ps (64 endpoints), -27.9 ps (423), -33.4 ps (865)
     - repaired on placement estimates only; the global routes read
       -33.5 ps before detailed routing. There (traced after the run, FF,
       global-route estimates) the worst path launches from
       ``u_core.fill_data[92]`` on the gated miss-path tree at 183.9 ps
       and is captured at ``u_core.u_store_buffer.image[3][92]`` on the
       register tree at 286.9 ps: the register tree runs 103 ps later
       than the gated one there, with 55.7 ps in the stage into
       ``clkbuf_1_1_0_clk_regs`` and 37.4 ps in the stage of
       ``clkbuf_group_67``, which drives ``clknet_group_67`` (17.7 fF),
       the group net routed on M2 and M3
   * - ``clocks`` slew, TT
     - 49.9 ps at ``u_core.data_row[360]/CLK``, 1 of 9,511 pins
     - its leaf net ``clknet_leaf_146_clk_regs`` runs 115.7 um from a
       BUFx12f at (163, 76) um, under data way 2, to three flops on both
       sides of that macro (x 137.6 and 175.8 um), clustered by distance
       across the macro (traced on ``6_final.odb`` after the run)
   * - ``routing``
     - 1 marker, M4 spacing at ``u_core.u_tag1.u_macro``
     - left after 20 iterations, at the same place as in the run before
   * - ``goals``
     - dirty-miss rate 0.113 lines a cycle, against 0.125
     - the line buffer's single write port (open since the first pass)

The project's own checks ran beside it (``make -k do-own-checks``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Clock trunk on M5 to M7
     - fail: 89 of 237 trunk nets at 95% or more, 93.3% of the 5,977.6 um
       of trunk wire. Most misses are nets of a few microns whose pins are
       reached on M2 to M4, and nets at 80 to 95%. ``clknet_group_67``
       has all of its 53.7 um on M2 and M3 although it carries the trunk
       rule: it drives three leaf buffers and the flop
       ``u_core.data_row[498]``, which ``e5609c4`` moved into the group,
       and the global router gives the clock layers only to clock nets
       that are not leaves.
   * - SLVT share
     - pass: 2,163 of 88,518 cells, 2.4%
   * - Port registers and tree (``check_port_skew.tcl``, routed and
       extracted)
     - fail: clock pin transitions up to 56.5 ps at SS (south inputs
       45.9 ps). clk registers 292.8 to 383.5 ps at SS (mean 343.1),
       176.5 to 241.5 ps at FF. West inputs within 16.3 ps, east outputs
       10.8 ps, south inputs 55.7 ps, south outputs 70.8 ps at SS. Its
       own timing read setup -35.6 ps.
   * - Scan shift
     - pass: 16 of 16 chains, 9,505 scan flops, 693 shift cycles
   * - Four-state simulation
     - pass: 187 samples of 9 control outputs, none unknown
   * - Floorplan and placement checks
     - pass: starting utilization 53.0%, 159 of 159 items on both databases

Not run or not judged here: ``antenna`` (the kit has no rules),
``frozen``, ``rebuilt``, ``levels`` and ``faults`` (not applicable), and
``record``, which wrote the figures instead of comparing them. No
``tool:`` item is open.

After this run, the clock-tree stage moves a flop that the builder hangs
on a branch net to the output of the nearest leaf buffer of that branch,
instead of into a group, so that group nets drive buffers only. On this
run's placement (``flow/cts.tcl`` alone, placement estimates) one flop
moved, ``clknet_group_67`` no longer drives a flop, clock pins over 45 ps
stayed at 13 and the skew report at 297.8 ps, as before. The one clock net
that still drives both buffers and other sinks is
``clknet_5_5_0_clk_regs``, with the line buffer's two clock gates, which
hang a level up by design (review finding R8). It is not in the figures
above.
