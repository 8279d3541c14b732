Full rebuild and sign-off
=========================

This is the first rebuild of ``l1d`` from an empty build folder through
routing, the ECO, fill, GDS, the hand-off views and the whole sign-off
with the project's own checks beside it. The RTL is the frozen one
(``172d023``); synthesis, the clock tree, the trunk rule, extraction, the
ECO and the shift-mode constraints changed since the first pass, each for
a line of runs/route_first, runs/signoff_first or runs/rtl_names.

What changed since the first pass
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Reason
   * - Clock trunk rule: double spacing at the minimum width
       (``flow/global_route.tcl``)
     - Twice the width is an even multiple of the minimum, which M5 to M7
       forbid, and wide wires bend at their vias: 596 deck markers and
       1,234 router markers after seven iterations.
   * - One more level under every branch net of the tree: the leaf
       buffers of a branch are split by place into groups of four, each
       with its own BUFx12f (``CTS_LEAF_GROUP``)
     - The builder ends its H-tree with up to 15 leaf buffers on a branch
       net that spans up to 50 um. At placement estimates 421 clock pins
       were over 45 ps (worst 96 ps at a leaf buffer input), and after
       routing the sign-off read up to 204 ps. With the groups, 15 pins
       were over 45 ps at placement estimates (trial on the first pass's
       placement).
   * - Macro clock buffers BUFx16f, and a far macro's second buffer at its
       pin instead of halfway
     - A 25 fF clock pin at the end of 27 um of wire saw 61 ps.
   * - Extraction reads its SPEF back (``flow/extract.tcl``), with the
       platform's via resistances
     - ``extract_parasitics`` fills the database only. Every earlier own
       figure on a routed database was timed on pin loads alone
       (+73.6 ps where the sign-off read -82.4 ps).
   * - Timing ECO on the routed database by default, with
       threshold-voltage swaps only (``flow/eco.tcl`` finds them,
       ``flow/eco_apply.py`` applies them)
     - No repair had run on routed parasitics: setup -82.4 ps. A swap
       keeps the outline and pins, so no net is routed again. The
       buffering ECO was tried on the first pass's database: with the
       unchanged cells locked it changed 4,720 cells and 8,511 nets, but
       its incremental global route had not finished after 75 minutes.
   * - Synthesis maps register arrays to flops before its memory passes
     - The rtl check's unpaired registers (runs/rtl_names).
   * - Detailed routing bounded at 20 iterations
     - The first three iterations took 14 to 21 minutes each at 12
       threads, and a run that does not converge must still end.
   * - Shift mode holds ``rst_n`` and ``presetn`` inactive by case
       analysis (``f28c77f``, after the layout stages of this run)
     - Timed at half the shift period they missed their one-period
       bounds by over 4 ns, and the early sign-off's ``sdc`` check
       rejects a reset input delay of less than half the period.

How the run went
----------------

``make signoff SIGNOFF_ARGS=--record`` started at 22:15 in a clean clone
of ``fd62f40`` with an empty build folder, and ran synthesis, placement,
the clock tree, global routing and detailed routing. Two changes of the
ECO script were pulled into the clone while it worked: ``98a48c4``
(unchanged cells locked) and ``c03064d`` (threshold-voltage swaps only,
because the buffering ECO's incremental global route had not finished
after 75 minutes on the first pass's database). The ECO stage then crashed
on its first swap, and ``c492900`` fixed that. The pull of ``c03064d`` also
brought the shift-mode constraint change ``f28c77f``, so when make was
started again it found the layout stages' inputs changed and began to
repeat them, and it was stopped. The functional-mode constraints, which
are the only ones the flow's stages read, are the same in both commits.

From the routed database on, the clone ran step by step with the targets
of ``ae5338c``: ``make do-eco``, ``make do-final``, ``make do-views`` and
``make do-signoff SIGNOFF_ARGS=--record``. That first ECO took the wires
off 1,632 nets (the router's callbacks in the repair session), which the
sign-off's ``lvs`` found open, so the run was stopped and the four steps
were run again at ``c9da99d``, which applies the swaps in a plain OpenDB
session. So this is
one rebuild from an empty folder, but not one uninterrupted
``make signoff`` at one commit. That run is still open.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 303 s
     - 9,511 flops and clock gates, each named after its RTL register
   * - floorplan
     - 37 s
     - cells 8,086 um2, macros 12,362 um2, core 240.570 x 160.380 um at 53.0%
   * - global placement, scan stitch
     - 598 s
     - 16 chains
   * - placement repair and legalisation
     - 375 s
     - 23,494 um2, 61%
   * - clock tree
     - 334 s
     - 157 group buffers under 46 branch nets, register tree delayed by one
       BUFx4 to within 2.4 ps of the gated trees (354.1 and 351.7 ps at SS,
       placement estimates)
   * - setup repair after the tree
     - 574 s
     - WNS 0.0 ps at placement estimates (from -69.4)
   * - hold repair
     - 858 s
     - 5,494 cells; 277 of them on 195 of the 1,494 macro inputs
   * - global route
     - 651 s
     - no overflow, 927,978 um; WNS -129.9 ps on its estimates
   * - detailed route, 20 iterations
     - 4,225 s
     - 1 violation left (M4 spacing at ``u_core.u_tag1.u_macro``, net
       ``u_core.u_tag0.read_data[0]``); 772,712 um, 1,072,782 vias
   * - ECO, threshold-voltage swaps
     - 514 s
     - 810 cells to SLVT: WNS -158.3 to -38.1 ps, TNS -11.07 to -0.115 ns;
       every wire kept
   * - fill, database, GDS
     - 80 s
     - 24,106 um2, 62%

The detailed router converged in the first few iterations (35,304, 9,241,
6,384, 229, 30, 2 violations) now that the trunk rule keeps the minimum
width. The first pass had 1,234 left after seven.

The ECO's summary (``reports/5_3_eco_timing.txt``)::

    routed, extracted: setup WNS -158.3 ps, TNS -11069.8 ps, hold worst -119.0 ps, slew misses 2481, capacitance misses 0
    after threshold-voltage swaps: setup WNS -38.1 ps, TNS -114.6 ps, hold worst -123.1 ps, slew misses 2473, capacitance misses 0
    cells swapped to another threshold voltage: 810

Slew and hold are not repaired on the routed wires. Both need new buffers
and so new routing, and neither an incremental global route (not finished
after 75 minutes) nor a full one (every net back through detailed
routing, about an hour) fits a run yet.

Sign-off
--------

``make do-signoff SIGNOFF_ARGS=--record`` at ``c9da99d``, which renewed
``runs/signoff.csv``. The report as printed, with the longer notes cut and the
``lock`` line left out (not applicable in a clone outside the project's
workspace)::

    signoff 1.6d: l1d (block, asap7); logs in build/signoff_full
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 58 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 75 s
    PASS  design       14 of 14 items passed, 133 s
    PASS  crossings    6 of 6 items passed, 163 s
    PASS  bench        16 of 16 items passed, 165 s
    PASS  grid         7 of 7 items passed, 210 s
    PASS  equiv        6 of 6 items passed, 218 s
    PASS  coverage     3 of 3 items passed, 233 s
    PASS  placement    4 of 4 items passed, 475 s
    PASS  gatesim      24 of 24 items passed, 514 s
    FAIL  lvs          7 of 8 items passed, 599 s
            fail pending/shorts: nothing fails under the pending row l1d:lvs:shorts: remove the row
    PASS  parasitics   3 of 3 items passed, 690 s
    OPEN  electrical   13 of 19 items passed, 690 s
            fail slew/func/SS: 2473 pins over; worst place50474/A 0.2686 ns (at most 0.07), place48757/A 0.2627 ns (at most 0.07) [open: after routing, 2,419 pins over 70 ps at SS (worst place51413/A 299 ps), 1,199 at TT and 910 at FF
            fail slew/func/TT: 1138 pins over; worst place50474/A 0.2539 ns (at most 0.07), _076927_/A1 0.2508 ns (at most 0.07) [open: after routing, 2,419 pins over 70 ps at SS (worst place51413/A 299 ps), 1,199 at TT and 910 at FF;
            fail slew/func/FF: 865 pins over; worst place50474/A 0.2467 ns (at most 0.07), _076927_/A1 0.2455 ns (at most 0.07) [open: after routing, 2,419 pins over 70 ps at SS (worst place51413/A 299 ps), 1,199 at TT and 910 at FF; 
            fail slew/shift/SS: 2473 pins over; worst place50474/A 0.2686 ns (at most 0.07), place48757/A 0.2627 ns (at most 0.07) [open: after routing, 2,419 pins over 70 ps at SS (worst place51413/A 299 ps), 1,199 at TT and 910 at F
            fail slew/shift/TT: 1138 pins over; worst place50474/A 0.2539 ns (at most 0.07), _076927_/A1 0.2508 ns (at most 0.07) [open: after routing, 2,419 pins over 70 ps at SS (worst place51413/A 299 ps), 1,199 at TT and 910 at FF
            fail slew/shift/FF: 865 pins over; worst place50474/A 0.2467 ns (at most 0.07), _076927_/A1 0.2455 ns (at most 0.07) [open: after routing, 2,419 pins over 70 ps at SS (worst place51413/A 299 ps), 1,199 at TT and 910 at FF;
    FAIL  slack        34 of 40 items passed, 692 s
            fail pending/output_setup/func/SS: nothing fails under the pending row l1d:slack:output_setup/func/SS: remove the row
            fail setup/func/SS: -0.038142 ns (at least 0), u_core.u_store_buffer.drained[1][0]$_SDFFE_PP0P_/QN to u_core.u_data0.u_macro/wd_in[24]; 46 of 20386 endpoints miss, by 0.6669 ns in all [open: -82.4 ps, 91 of 20,418 endpoint
            fail hold/func/TT: -0.004529 ns (at least 0), u_core.u_miss_unit.staging[197]$_DFFE_PP_/QN to u_core.data_row[360]$_DFFE_PP_/SI; 4 of 20378 endpoints miss, by 0.009781 ns in all [open: -29.4 ps at SS, -41.8 ps at TT, -47.4
            fail hold/func/FF: -0.010392 ns (at least 0), u_core.fill_data[56]$_DFFE_PP_/QN to u_core.u_store_buffer.mask[4][7]$_SDFFCE_PN0P_/SI; 120 of 20378 endpoints miss, by 0.3505 ns in all [open: -29.4 ps at SS, -41.8 ps at TT, 
            fail hold/shift/TT: -0.004529 ns (at least 0), u_core.u_miss_unit.staging[197]$_DFFE_PP_/QN to u_core.data_row[360]$_DFFE_PP_/SI; 4 of 20376 endpoints miss, by 0.009781 ns in all [open: -29.4 ps at SS, -41.8 ps at TT, -47.
            fail hold/shift/FF: -0.010392 ns (at least 0), u_core.fill_data[56]$_DFFE_PP_/QN to u_core.u_store_buffer.mask[4][7]$_SDFFCE_PN0P_/SI; 120 of 20376 endpoints miss, by 0.3505 ns in all [open: -29.4 ps at SS, -41.8 ps at TT,
            note: paths that touch fakeram7_128x64, fakeram7_256x256, fakeregfile_64x64 are estimates: the timing views are typical only
            note: the worst paths are in build/signoff_full/timing/MODE/CORNER/setup.rpt and hold.rpt
    PASS  corners      11 of 11 items passed, 692 s
            note: one set of RC rules serves the slow and the fast corner
    PASS  power        4 of 4 items passed, 797 s
    PASS  macros       15 of 15 items passed, 874 s
    PASS  ir           2 of 2 items passed, 1099 s
            note: static, with ideal supplies: VDD over its 30 pin shapes on M9; VSS over its 30 pin shapes on M9
    FAIL  drc          3 of 8 items passed, 1664 s
            fail pending/rule/M5.AUX.3: nothing fails under the pending row l1d:drc:rule/M5.AUX.3: remove the row
            fail pending/rule/M5.W.3: nothing fails under the pending row l1d:drc:rule/M5.W.3: remove the row
            fail pending/rule/M6.AUX.3: nothing fails under the pending row l1d:drc:rule/M6.AUX.3: remove the row
            fail pending/rule/M6.W.3: nothing fails under the pending row l1d:drc:rule/M6.W.3: remove the row
            fail pending/rule/M7.W.3: nothing fails under the pending row l1d:drc:rule/M7.W.3: remove the row
            note: the deck ran on 85 of the die's 425 windows; --seed draws others
            note: 51384 markers lie in 16 rules that stock blocks break too, and are not judged
    FAIL  routing      5 of 6 items passed, 1676 s
            fail rules/Metal_Spacing/M4: 1 in build/signoff_full/routing/violations.txt: inst:u_core.u_tag1.u_macro and u_core.u_tag0.read_data[0] at 123.159 139.848 um
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  constrained  19 of 19 items passed, 1688 s
            note: timed by set_max_delay alone, with no port budget: presetn, rst_n
    FAIL  clocks       14 of 16 items passed, 1688 s
            fail slew/func/TT: 96.474 ps (at most 45), u_core.data_row[498]$_DFFE_PP_/CLK; 13 of 9511 pins over
            fail slew/shift/TT: 96.474 ps (at most 45), u_core.data_row[498]$_DFFE_PP_/CLK; 13 of 9511 pins over
    PASS  exceptions   3 of 3 items passed, 1688 s
    PASS  sdc          23 of 23 items passed, 1689 s
    PASS  mutants      2 of 2 items passed, 1738 s
    PASS  rtl          7 of 7 items passed, 1928 s
            note: not a full proof: 7 of 30669 compare points rest on 20000 random cycles (u_core.u_miss_unit.allocated_before[1][1], u_core.u_miss_unit.allocated_before[2][2], u_core.u_miss_unit.allocated_before[3][3] and 4 more)
    N/A   levels       no macro is a hardened block with a gds and no netlist
    OPEN  goals        2 of 3 items passed, 0 s
            fail bench_dirty_miss_lines_per_cycle: 0.113 (at least 0.125) [open: 0.113 lines a cycle with every victim dirty (run test=miss), against one line per eight cycles (0.125); each dirty miss takes eight writes of the line bu
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    figures: bench_hit_gbps=27.18 bench_hit_latency_cycles=5 bench_load_hit_gbps=27.1 bench_store_hit_gbps=22.51 bench_miss_lines_per_cycle=0.121 bench_sleep_events=7 bench_cycles=13026 bench_dirty_miss_lines_per_cycle=0.113 synth_cel
    SIGNOFF FAIL l1d (not signed off): 20 passed; failed: routing, drc, lvs, slack, clocks; open: electrical, goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``drc`` and ``lvs`` fail only on their ``pending`` items: the five deck
rules of the first pass and its short are gone, so their rows are taken
out of ``signoff/pending`` with this record. The deck ran on 85 of the
die's 425 windows, as the check draws them, and LVS traced metal to the
cells' pins, since the kit has no LVS deck. ``rtl`` now passes on the
rebuilt layout (runs/rtl_names). The misses that stand, each in
``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - ``slack`` setup, func, SS
     - -38.1 ps, 46 endpoints, TNS -0.667 ns
     - write data from the store buffer into the data macros; the ECO
       swapped 810 cells and has no buffering or sizing yet
   * - ``slack`` hold, TT and FF
     - -4.5 ps (4 endpoints), -10.4 ps (120 endpoints)
     - shift paths from QN to SI; hold was repaired on placement estimates
   * - ``electrical`` slew
     - 2,473 pins over 70 ps at SS, worst 268.6 ps
     - data nets whose routed wire exceeds the estimate; no buffering on
       the routed database
   * - ``clocks`` slew, TT
     - 96.5 ps at ``u_core.data_row[498]/CLK``, 13 of 9,511 pins over 45 ps
     - the tree builder hung ``data_row[498]`` directly on a branch net
       (``clknet_5_24_0_clk_regs``, 99 um of wire to two group buffers and
       the flop). The group split moves leaf buffers only, so such flops
       keep the branch net's long wire; they should join a group. The port
       registers pass: 1,223 clk port registers within 27.1 ps of their
       mean at SS (at most 58.8 ps)
   * - ``routing``
     - 1 marker, M4 spacing at ``u_core.u_tag1.u_macro``
     - left after 20 iterations of detailed routing
   * - ``goals``
     - dirty-miss rate 0.113 lines a cycle, against 0.125
     - the line buffer's single write port (open since the first pass)

The project's own checks ran beside it (``make -k do-own-checks``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Clock trunk on M5 to M7
     - fail: 77 of 237 trunk nets at 95% or more, 92.1% of the 5,949 um of
       trunk wire (first pass: 0 of 87, 68.8%). Most misses are nets of a
       few microns whose pins are reached on M2 to M4, and nets at 85 to
       95%.
   * - SLVT share
     - pass: 2,359 of 88,546 cells, 2.7%
   * - Port registers and tree (``check_port_skew.tcl``, routed and
       extracted)
     - fail: register clock pins up to 99.6 ps at SS. clk registers 293.4
       to 367.0 ps at SS (mean 327.2, skew 73.6 ps), 177.0 to 227.9 ps at
       FF. Port groups within 50.8 ps (south outputs), west inputs 16.9 ps.
       Its own timing read setup -38.1 ps, as the sign-off did.
   * - Scan shift
     - pass: 16 of 16 chains, 9,505 scan flops, 693 shift cycles
   * - Four-state simulation
     - pass: 187 samples of 9 control outputs, none unknown
   * - Floorplan and placement checks
     - pass: starting utilization 53.0%, 159 of 159 items on both databases

Not run or not judged here: the sign-off's ``lock`` (outside the
workspace, but CI runs it), ``antenna`` (the kit has no rules),
``frozen``, ``rebuilt``, ``levels`` and ``faults`` (not applicable), and
``record``, which wrote the figures instead of comparing them. No
``tool:`` item is open.

After this run, ``e5609c4`` puts the flops that the builder hangs on a
branch net into the groups as well. On this run's placement it brought
the clock pins over 45 ps at placement estimates from 16 to 13. It is not
in the figures above.
