First full pass: grid, clock tree, routing and sign-off
======================================================

What was run and read on the way from the placed database to the routed
GDS, and why each stage is set as it is. Every run here used the RTL of
``534038b`` (unchanged since), synthesised to 64,930 cells with
``SB_ENTRIES`` = 5. Timing is at the slow corner with the specification's
derates and 35 ps of uncertainty; "placement estimates" means OpenROAD's
estimate from placement, with clock wires on M5.

1. The grid's via stacks (floorplan, commit ``481a7b6``)
--------------------------------------------------------

The global route of the first placement's netlist ended with an overflow of
4 after 50 extra iterations (96 minutes, runs/flow_bringup). Three of the
four edges were single nets on edges of capacity 0. The grid showed why:
pdngen filled the whole 1.6 um width of each M9 strap with cuts, so every
stack from a rail to M9 put a 1.6 um landing pad on each of M3 to M8 at
every rail of its supply, every 0.54 um. No upright track of M3, M5 or M7
passed under a strap, which is 40% of them.

The kit's KLayout deck, cut to its M5 to M9 and V4 to V9 sections, was run
on the GDS of the floorplan alone (macros as black boxes, no cells) to see
what the grid itself breaks. This is a diagnostic of the grid, not the
sign-off's drc check, which ran later on the routed GDS (section 6).

.. list-table::
   :header-rows: 1

   * - Grid
     - Markers beyond the classes that stock blocks break
   * - full-width stacks, M8 straps over the macros (as before)
     - M5.W.3 362, M7.W.2 12,240, V8.S.1-2 457, V8.W.1 468
   * - two-cut stacks, M8 straps over the macros
     - V8.S.1-2 206, V8.W.1 184 (M8 arrays against the stacks' V8 cuts)
   * - two-cut stacks, no M8 (taken)
     - none; M8.W.2 31,678, V4.M5.AUX.2 54, V7.M8.AUX.2 21 and
       V5.M6.AUX.2 1 are classes that stock blocks break too

The same M5.W.3, M7.W.2, V8.S.1-2 and V8.W.1 had failed the sign-off's drc
on the shake-out GDS of the first placement's netlist, which was read then only for its
LVS result. ``add_pdn_connect -max_columns 2`` now limits each stack to two
cuts (a rail carries about 10 uA into each stack), and M8 carries no strap.
Both supplies pass ``check_power_grid`` at the floorplan. Placement timing
did not move (WNS +1.2 ps, hold -4.8 ps, 23,702 um2 at 61%).

2. The clock tree (commits ``ddf24e2`` to the macro-level change)
------------------------------------------------------------------

Each try below rebuilt the tree on the same placed database (a scratch
clone of the placement above) and was read with the port-register script
(``make do-check-port-skew``) at placement estimates.

Leaves. With BUFx8 leaves driving 20 scan flops over up to 30 um, clock
pins reached 45 to 51 ps at SS against the 45 ps limit. ``CTS_LEAF_BUFFER``
= BUFx12f (``-sink_clustering_buffer``) brought the worst clock pin of a
register to 40.2 ps.

Root. The tree's root buffer stands at the centre of the sinks, 94 um from
the ``clk`` pin. ``repair_clock_nets`` buffered that wire with five BUFx3 on
the branch to the clock gates only, so the gated flops came 95 to 100 ps
after the others, and the worst flop-to-flop path (``miss_valid`` to
``u_lookup.s4_row``) missed by 122 ps. Each clock port now drives a chain
of BUFx16f towards the centre of its net's sinks, at most 60 um apart, and
``repair_clock_nets`` is not run after the tree. A second try that still
ran it after the macro edits put a BUFx3 and a BUFx2 (82 ps) on the same
branch.

Gated trees. With the root fixed, the gated flops (2,738 under the miss and
AXI gates) came 27 ps after the 6,696 ungated ones on average (361.7
against 334.2 ps at SS). Two ways to close the gap were tried:

.. list-table::
   :header-rows: 1

   * - Try
     - Result
     - Taken
   * - Move each gate up the tree to the net whose arrival matches
     - worst setup moved to the gate's enable: ``u_gate_miss`` ENA -164 ps
     - no
   * - Clone each gate beside each leaf buffer of its tree (139 clones)
     - the enable then fans out to 139 gates; after ``repair_design`` its
       tree missed by 353 ps, and 1,175 endpoints failed
     - no
   * - Delay the register tree by buffers in front of its root until its
       mean meets the gated trees'
     - one BUFx4: 360.3 against 361.7 ps; TNS from -21.9 to -8.8 ns
       before repair
     - yes

Macro clock pins. Hung two levels above the flops, the eight macro buffers
sat on quarter-die trunk nets; with the buffers placed halfway to their
pins those nets reached 139 ps of slew at their far loads, and beside their
leaves still 117 ps (hold stage and clock-tree stage reports). They now
hang one level above the flops, as R8 words it, and a pin more than 30 um
from its leaf gets a second buffer halfway.

3. Setup repair after the tree
------------------------------

``repair_timing`` after the tree first seemed not to progress: its first
report line stayed at iteration 0 for over ten minutes. Timed on the same
database, it ran about 12 s a step with the port budgets against their
reference pins and about 3 s a step with fixed budgets, and the first
steps, on the clock gates' enable, are the slowest. The setup stage now
measures the mean arrival at SS, reads the constraints again with it as a
number (``l1d_port_latency``, which sign-off never sets) and repairs for
``CTS_SETUP_ITERATIONS`` = 200 steps. On the placed block with the
delayed register tree this took 596 s and left WNS -7.7 ps and TNS
-13.5 ps (placement estimates), from WNS -163.3 ps and TNS -6.7 ns.

4. Global route (commit ``ef2982c``, ``make route``)
----------------------------------------------------

The official run starts from a clean clone: synthesis, floorplan and
placement as above (WNS +1.2 ps, hold -4.8 ps at placement estimates),
then the tree, setup repair (WNS -2.7 ps, one endpoint, 782 Vt swaps, 39
upsizes, 27 buffers), hold repair (5,412 cells, worst hold +6.1 ps at
placement estimates) and global routing on 12 threads in 667 s with no
overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              694095        350913           50.56%             0 /  0 /  0
    M3              943673        366490           38.84%             0 /  0 /  0
    M4              726359        278860           38.39%             0 /  0 /  0
    M5              843111        133558           15.84%             0 /  0 /  0
    M6              725597        178540           24.61%             0 /  0 /  0
    M7              697778         27985            4.01%             0 /  0 /  0
    Total          4630613       1336346           28.86%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 932155 um

Against the first netlist's global route, M3 capacity rose from 626,351 to
943,673 edges with the two-cut stacks, and its use fell from 54.7% to
38.8%. At global-route parasitics setup was WNS -60.8 ps and TNS
-958 ps, and hold -23.2 ps; the worst setup path was the miss gate's
enable, whose gate is clocked at 108 ps against 406 ps at its launching
flop.

The hold stage's own clock report still shows 100 clock-buffer inputs
over 70 ps at SS (placement estimates, worst 95.5 ps at
``clkbuf_leaf_128_clk_regs/A``): the builder's upper levels drive up to
14 BUFx12f leaves over 100 um or more. A scratch trial with
``-distance_between_buffers 40`` gave 413 clock pins over 45 ps against
421; with BUFx8 to BUFx16f only as well, 337 (worst 88.8 ps). Neither is
taken; the tree's upper levels are open.

5. Detailed route (commit ``5ad1ba6``, 12 threads)
--------------------------------------------------

The first try stopped at once: this version of ``detailed_route`` refuses
its own layer options (DRT-0509), so the stage now takes M2 to M7 from
``set_routing_layers``. The second try's pin access took 5 minutes, and
the violations fell as follows:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations
     - Minutes
   * - 0
     - 40,949
     - 18.4
   * - 1
     - 14,507
     - 17
   * - 2
     - 11,297
     - 14
   * - 3
     - 3,210
     - 9.1
   * - 4
     - 2,080
     - 4
   * - 5
     - 1,651
     - 4
   * - 6
     - 1,392
     - 3.6

From iteration 3 on, nearly all of them are ``Rect Only`` on M5 (2,663 of
3,210, then 1,362 of 1,392): M5 allows rectangles only, and the router's
wires there join into other shapes. M5 carries the clock trunk with its
double-width rule, and a via's landing pad on a double-width wire is the
likely source; that is a reading of the marker counts, not yet confirmed
on the markers' places. The run was stopped there; the first pass routes
with ``ROUTE_ITERATIONS`` = 7 (commit ``1fceb57``), which took 87 minutes
and ended with 1,234 violations::

    [INFO DRT-0199]   Number of violations = 1234.
    detail_route: done in 5197 s

Fill, the final database and the GDS followed (``make final``, 67 s and
28 s). The picture runs/l1d_routed.png is drawn from that GDS
(``make picture-final``): M4 grey, M5 blue, M6 green, M7 orange and the
M9 straps as purple outlines.

6. Sign-off's logic checks on the final netlist
------------------------------------------------

Detailed routing changes no cell, so the netlist of the hold-repaired tree
database is the final netlist. The sign-off's logic checks ran on it while
routing went on (``signoff run --only size,gatesim,equiv,rtl,structure,crossings``,
``-D flow`` pointing at a folder with that database as the final one)::

    PASS  size         2 of 2 items passed, 53 s
    PASS  structure    7 of 7 items passed, 63 s
    PASS  equiv        6 of 6 items passed, 127 s
            note: compared only with scan_en = 0
    PASS  crossings    7 of 7 items passed, 131 s
    FAIL  gatesim      23 of 24 items passed, 582 s
            fail final/test=miss: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: ERROR cycle 30006 (35287644): N6: 1 later misses of set 122 answered ahead of a miss waiting for a way
            (before the bench fix below; after it, 24 of 24 items pass)
    FAIL  rtl          3 of 6 items passed, 1471 s
            fail outputs: 3 of 587 outputs differ from the RTL: axi_awid[0], axi_awid[1], axi_awid[2]
            fail registers: 5120 of 9270 registers' next states differ from the RTL
            fail macros: 1070 of 1504 macro inputs differ from the RTL
            note: 301 registers of the RTL have no partner: u_core.u_lookup.line_dirty[127][2], ...
            note: 306 registers of the final netlist have no partner: _119275_, _119276_, ...
    figures: synth_cells=64922

The structure check first failed on 14 constant outputs and 23 unread inputs
that the design means (line-aligned burst addresses, the top bit of the
3-bit miss IDs, the reserved upper half of written APB words, ``rlast`` and
``resp[0]``); they are listed under ``[[allow]]`` with their reasons.

The gate-level failure of test=miss was followed back with the sign-off's
``gatesim`` alone on earlier databases of the same run:

.. list-table::
   :header-rows: 1

   * - Netlist
     - test=miss
   * - synthesis (``1_synth.v``)
     - pass
   * - synthesis read into OpenROAD and written back, nothing changed
     - pass
   * - floorplan: each flop swapped for its scan twin, same CLK, D and QN
       nets (compared flop by flop), SE and SI held at 0 for the trial
     - fail, as below
   * - global placement, before the stitch (SE and SI held at 0)
     - fail
   * - global placement, stitched; placement with repair; the tree
     - fail

Each failing netlist failed at cycle 30006 with the same N6 count, and the
dirty-miss rate of the same run read 0.103 against 0.113, although equiv
proves the netlists equal and, with SE held at 0, the scan twin's Liberty
function reduces to ``q <= D`` like the plain flop's. The cause was the
bench: its AXI fabric had a rising-edge process of its own, which raced
the request side's process for the cycle count (``burst.ready = cycle +
latency``, ``last_beat_cycle``) and the progress mark, and the simulator's
order between the two changed with the netlist. The fabric now steps
inside the request side's process after the count moves on (commit
``8369721``), the order under which the RTL ran: the RTL figures are
unchanged (hit 27.18 GB/s, dirty-miss 0.113), and ``gatesim`` on the
final netlist passes all 24 items (12 runs on the synthesised and 12 on
the final netlist, each from three random starts and all ones). The
``rtl`` check's unpaired registers remain open in ``signoff/pending``.

7. Port registers and the tree (``scripts/check_port_skew.tcl`` on the hold-repaired tree database of ``ef2982c``, placement estimates)
---------------------------------------------------------------------------------------------------------------------------------------

::

    group      corner   regs    min ps   mean ps    max ps  skew ps   slew ps
    west_in    slow      308     333.8     338.2     346.9     13.2      30.7
    east_out   slow      264     326.8     339.3     348.3     21.5      24.2
    south_in   slow      624     314.6     332.1     348.2     33.6      40.7
    south_out  slow      209     318.4     329.1     358.5     40.0      40.7
    north_in   slow       66      94.7      96.8      99.0      4.3      19.8
    all_clk    slow     9434     308.4     335.1     360.3     51.9      40.7
    all_clk    fast     9434     192.7     209.4     229.4     36.7         -
    all_pclk   slow       93      94.7      97.0     100.9      6.2      25.9
    port registers and clock pins: 0 failures

The first placed tree (runs/flow_bringup) had 94.3 ps of skew over the clk
registers and its south registers 50 ps late on the gated trees; the root
chains and the delayed register tree bring them to 51.9 ps and within
26 ps of the mean. The same script read setup WNS -19.3 ps and hold
+6.1 ps with the reference-pin constraints.

8. The project's own checks on the routed database (commit ``5d729bb`` for the scripts, database of the run above)
----------------------------------------------------------------------------------------------------------------

Port registers and the tree, meant to be timed with parasitics extracted
from the routed wires (``make do-check-port-skew``)::

    worst slack max 73.6
    worst slack min -19.3
    group      corner   regs    min ps   mean ps    max ps  skew ps   slew ps
    west_in    slow      308     240.8     244.5     246.4      5.7      16.3
    east_out   slow      264     241.0     244.8     249.2      8.1      16.6
    south_in   slow      624     221.3     242.0     246.3     25.0      16.2
    south_out  slow      209     234.1     239.4     246.3     12.2      16.2
    all_clk    slow     9434     212.4     240.1     253.1     40.7      24.9
    all_clk    fast     9434     127.2     142.8     149.9     22.7         -
    all_pclk   slow       93      81.5      83.3      84.3      2.8      14.2
    port registers and clock pins: 0 failures

These figures are wrong and are kept only as the record of what was
read. The script extracted the wires into the database but never handed
the parasitics to the timer, which then timed pin loads alone. Read back
as a SPEF, the same extraction gives setup WNS -82.4 ps, exactly the
sign-off's figure, and 2,419 slew misses. The sign-off's own report had
the leaf buffers' inputs at up to 204 ps (``clkbuf_leaf_123_clk_regs/A``),
so the clock figures above say nothing about the routed tree. The
extraction step (``flow/extract.tcl``) now reads its SPEF back, and the
figures of the next run replace these (runs/signoff_full).

SLVT share (``make do-check-vt-share``): 2,337 of 90,640 cells, 2.6%, pass.

Clock trunk on M5 to M7 (``make do-check-trunk``): 0 of 87 trunk nets keep
95% of their length there; most keep 45 to 70%, and the rest runs on M2 to
M4, for example::

    FAIL clknet_5_11_0_clk_regs: 0.0% of 60.4 um on M5-M7 (below: M2 19.1, M3 41.2 um)
    FAIL clknet_5_7_0_clk_regs: 63.1% of 107.7 um on M5-M7 (below: M2 6.6, M3 19.9, M4 13.2 um)
    trunk check: 0 passed, 87 failed (at least 95% each)

The global router gives trunk nets M5 to M7, but the detailed router leaves
each buffer pin on M1 and reaches the trunk layers through M2 to M4 with
horizontal runs, and some nets whose pins lie close together were routed
low entirely. Open.
