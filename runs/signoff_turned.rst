Turned inner ways, repair on the global routes
==============================================

This record holds two runs of ``make signoff SIGNOFF_ARGS=--record`` in
fresh clones inside the workspace, each with an empty build folder: one at
``e17a6ba`` that stopped twice and was resumed, and one uninterrupted run
at ``b0a18b6``, which is the run of record (see `Uninterrupted run at
b0a18b6`_). Against runs/signoff_clean they change the floorplan, one RTL
line and the clock-tree and global-route stages, each for a cause found in
that run:

- Floorplan (``9de1295``): data ways 1 and 2 face the middle gap, the tags
  stand centred in it with tag 1 mirrored, and 2.016 um separate the two
  tags. The global router had sent 1,522 nets more than 20 um around the
  inner ways (runs/route_detours). The outline stays the frozen one.
- RTL (``e3450c2``): the request word loads under the registered ready, so
  ``req_valid`` drives the valid bit only. It was the worst setup path.
- Clock tree (``49cb4f4``, ``e17a6ba``): buffers that the builder leaves on
  a macro move to the side of their loads; a flop that its leaf reaches
  only round a macro moves to a leaf of the same clock and gate that
  reaches it directly, or gets a new leaf buffer beside it; no delay buffer
  in front of the register tree.
- Global routing (``49cb4f4``): the first routes' parasitics are written to
  SPEF and read back over placement estimates, slew, setup and hold are
  repaired on them, the changed cells are legalised and the block is
  routed globally a second time.
- Hand-off views (``0cb47b8``): Liberty at SS, TT and FF with the derates
  timed into the arcs, SPEF for each corner, the SDC of each mode.

Trials before the run
---------------------

Each trial ran the changed stages on the placement of the same commit and
stopped after global routing. The figures are OpenROAD's on the global
routes' estimates at SS, with propagated clocks.

.. list-table::
   :header-rows: 1

   * - Layout
     - Nets detoured over 20 um (over 40 um)
     - Wire
     - WNS, TNS
     - Hold
     - Slew misses
   * - runs/signoff_clean (old floorplan), first global route
     - 1,522 (770)
     - 930,571 um
     - -84.2 ps, -10.86 ns
     - -33.5 ps
     - 1,647
   * - Turned floorplan, old tree stage, first global route
     - 159 (1)
     - 831,846 um
     - -37.1 ps, -0.74 ns
     - -17.8 ps
     - 228
   * - Same, after repair and the second global route
     -
     - 840,073 um
     - -42.8 ps, -1.53 ns
     - +8.1 ps
     - 77
   * - Turned floorplan, new tree stage, first global route
     -
     - 826,060 um
     - -54.8 ps, -0.45 ns
     - +1.8 ps
     - 194
   * - Same, after repair and the second global route
     -
     - 839,371 um
     - -43.4 ps, -1.74 ns
     - +6.6 ps
     - 93

The one net left more than 40 um over its half perimeter, ``net49050``
(41.0 um), runs from the east strip of the gap to channel B at the height
of way 2, so it must pass below the macro row or over the macro on M5 to
M7.

On the first global routes of the old tree stage the register tree ran
behind the gated trees (mean clock arrival at SS):

.. list-table::
   :header-rows: 1

   * - Tree
     - Old tree stage, SS (FF)
     - New tree stage, SS (FF)
   * - Register tree, 6,683 flops
     - 345.6 ps (213.4 ps)
     - 318.9 ps (198.4 ps)
   * - Gated flops, 2,735
     - 317.2 ps (198.3 ps)
     - 318.7 ps (199.2 ps)
   * - Macro clock pins
     - 359.1 ps (225.8 ps)
     - 331.4 ps (210.1 ps)

The delay buffer that the tree stage put in front of the register tree had
balanced the trees on placement estimates, but on the routes it left the
register tree 28 ps behind, and hold repair on the first routes added
5,927 cells. Without it the trees agree within 2 ps at both corners. The
old tree stage also left the ``pclk`` leaves in the gap while 60 of their
flops stand in the channels, on the far side of a data way, which gave
115 ps of clock slew on the routes; in the new stage those flops get leaf
buffers of their own.

The repair on the first routes brings setup to -5.7 ps, hold to +15 ps and
slew misses to 18, but the second global route gives back about 40 ps of
setup. The worst paths are then input paths into wide registers and the
admission decision: ``axi_rvalid`` to ``u_core.beat_data[32]`` (-67.3 ps on
the trial's second routes, through two hold buffers at the input and a
60-load enable tree) and ``req_addr`` to ``u_core.u_lookup.ready_q``
(-61.9 ps).

Run at e17a6ba
--------------

A first attempt at ``49cb4f4`` was stopped by hand during placement, when a
trial of its clock-tree stage showed that the new leaf pass also took data
buffers for leaves (fixed in ``e17a6ba``). The run at ``e17a6ba`` then
stopped twice: the threshold-voltage ECO found that the swap move had sized
one cell up (a ``BUFx3`` in SLVT became a ``BUFx4f``, which would need
routing) and stopped the stage, and after that fix (``88400a0``) the LEF
abstract stopped because ``VIEWS_DIR`` was not exported (``b0a18b6``). Each
time the fix was applied to the run's checkout and ``make signoff`` was
started again on the same build folder, so the stages before the one that
stopped were not run again. This run is therefore not the uninterrupted
run that the sign-off asks for; its figures stand for the layout of
``e17a6ba`` with those two fixes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 131 s
     - 63,451 cells, 8,080 um2 of cells and taps in the fixed core (53.0%)
   * - floorplan, global placement, scan stitch
     - 311 s
     - 16 chains
   * - placement repair, timing repair, legalisation
     - 201 s
     - 23,574 um2, 61%
   * - clock tree
     - 133 s
     - 160 group buffers on 44 branch nets, 15 flops moved to a leaf on
       their side of a macro, 80 given 10 leaf buffers of their own
   * - setup and hold repair after the tree
     - 624 s
     - 4,865 hold cells (5,466 in runs/signoff_clean); 107 hold buffers on
       107 macro inputs (277 on 195)
   * - first global route
     - 251 s
     - no overflow, 832,166 um; WNS -57.3 ps, TNS -0.53 ns, hold +1.8 ps,
       310 slew misses
   * - repair on the first routes, second global route
     - 540 s
     - 6,245 cells added; repaired to WNS -6.0 ps and hold +15 ps, then on
       the second routes WNS -90.4 ps, TNS -4.32 ns, hold +9.6 ps, 46 slew
       misses
   * - detailed route
     - 2,135 s
     - 0 violations after the fourth optimisation iteration, 686,382 um
       (4,334 s, 1 violation and 770,399 um in runs/signoff_clean)
   * - ECO, threshold-voltage swaps
     - 141 s
     - routed and extracted: WNS -28.7 ps, TNS -52.0 ps, 7 endpoints, 99
       slew misses; 7 cells swapped, one resize taken back
   * - fill, final database, GDS
     - 57 s
     - 24,629 um2, 64%
   * - hand-off views
     - 1,162 s
     - LEF, both netlists, Liberty and SPEF at SS, TT and FF, SDC of both
       modes
   * - sign-off and own checks
     - about 1,560 s
     - below

Sign-off of the run at e17a6ba
------------------------------

``SIGNOFF FAIL``, 23 checks passed. Three checks fail only because their
pending rows no longer have anything to cover: hold, clock slew and the M4
routing marker now pass. What is left is setup at SS, data slew and the
dirty-miss rate. Figures from the run's report:

.. list-table::
   :header-rows: 1

   * - Item
     - runs/signoff_clean
     - This run
   * - setup, SS
     - -30.1 ps, 58 endpoints, TNS -0.765 ns
     - -31.7 ps, 37 endpoints, TNS -0.341 ns (``axi_rvalid`` to
       ``u_core.beat_data[32]``)
   * - setup, TT and FF
     -
     - +116.2 ps, +197.7 ps
   * - hold, SS, TT, FF
     - -14.3, -27.9, -33.4 ps
     - +27.2, +14.8, +7.5 ps (pass)
   * - data slew over 70 ps
     - 2,557 pins at SS, worst 284.9 ps
     - 99 pins at SS, 18 at TT, 10 at FF, worst 94.4 ps at
       ``clkbuf_macro_6/A``
   * - clock pin slew, TT
     - 49.9 ps, 1 pin over 45 ps
     - 29.5 ps (pass)
   * - port-register skew, SS
     - 44.0 ps
     - 29.0 ps of 58.8 (pass)
   * - routing markers
     - 1 (M4 spacing at the tags)
     - 0
   * - DRC, LVS
     - pass
     - pass (85 of 425 windows drawn, metal traced to the cells' pins)
   * - IR drop
     - pass
     - 1.58% on VSS, 1.04% on VDD (pass)
   * - power, TT, workload
     - 62.9 mW
     - 63.2 mW
   * - die area
     -
     - 39,453.3 um2 (goal 39,400 to 39,460)

Own checks of the run at e17a6ba
--------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Clock trunk on M5 to M7
     - fail: 107 of 241 trunk nets at 95% or more, 94.7% of the 6,190 um of
       trunk wire (89 of 237 and 93.3% before). The misses are short nets
       with several pins (group nets of 5 to 20 um, lowest 49.9% on
       ``clknet_group_23``): every pin costs about 0.3 to 0.6 um on M2 to
       M4 on its way up to M5, and a few nets run up to 4.6 um on M4.
   * - SLVT share
     - pass: 2,854 of 94,864 cells, 3.0%
   * - Port registers, skew and clock-pin slew
     - pass (0 failures; it failed on clock slew before)
   * - Scan shift
     - pass: 16 of 16 chains, 9,505 scan flops
   * - Four-state simulation
     - pass: 187 samples, none unknown
   * - Liberty views against the block's timing
     - pass: 8 of 8 arcs at each of SS, TT and FF
   * - Floorplan
     - pass: 162 of 162, after global placement and after legalisation

What is left
------------

Setup: the 37 endpoints that miss at SS are input paths. ``axi_rvalid``
arrives after the 640 ps outside budget and takes part in the load enable
of the 128-bit ``beat_data`` register and its spare, through a buffer tree
of about 60 loads, and hold repair put two buffers (61 ps) at the input.
The same pattern held for ``req_valid`` before ``e3450c2``. The admission
decision from ``req_addr`` to ``u_core.u_lookup.ready_q`` is next in line.
Both need the RTL to take the late input through only a few gates.

Data slew: the worst pins are the inputs of the two macro clock buffers
and a group buffer on ``clknet_5_15_0_clk_regs``, a branch net that runs
116 um from below way 1 to the top of the gap's west strip. Repair does not
touch clock nets. The rest are data pins between 70 and 94 ps left after
the repair on the global routes; the ECO swaps threshold voltages only.

Clock trunk share: the rule can only be met by nets that are long against
the number of their pins, or with pin access that goes straight up to M5.

The macros are clocked 12 ps after the registers on average at SS, not
early (review finding R8). The dirty-miss rate is unchanged at 0.113.

Uninterrupted run at b0a18b6
----------------------------

``b0a18b6`` adds to ``e17a6ba`` the repair on the first global routes to a
40 ps setup margin (``f144a24``; the trials above lost 37 to 84 ps of setup
on the second routes), the ECO fix (``88400a0``) and the exported view
folder (``b0a18b6``). It ran from 17:16 to 19:13 in one ``make signoff``
with nothing started again, 5,442 s of stages plus the sign-off.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis to legal placement
     - 735 s
     - 63,451 cells, 53.0% of the fixed core
   * - clock tree and its repairs
     - 743 s
     - 4,865 hold cells, 107 on macro inputs
   * - first global route
     - 358 s
     - WNS -50.5 ps, TNS -0.23 ns, hold +1.5 ps, 159 slew misses
   * - repair, second global route
     - 719 s
     - 6,154 cells added; second routes WNS -31.1 ps, TNS -0.04 ns, hold
       +7.3 ps, 64 slew misses, no overflow
   * - detailed route
     - 1,783 s
     - 0 violations, 686,085 um
   * - ECO
     - 118 s
     - extracted WNS +3.6 ps on the flow's own timing, no swap needed
   * - fill, GDS, views
     - 1,017 s
     - 24,619 um2 (64%)

On the first global routes the trees agreed within 1 ps (register tree
318.8 ps, gated flops 318.6 ps at SS; 198.2 and 199.1 ps at FF), and the
macro clock pins came 12.4 ps after them.

.. list-table::
   :header-rows: 1

   * - Item
     - Run at e17a6ba
     - Run at b0a18b6
   * - setup, SS
     - -31.7 ps, 37 endpoints, TNS -0.341 ns
     - -26.0 ps, 10 endpoints, TNS -0.112 ns (``axi_rvalid`` to
       ``u_core.beat_data[32]``)
   * - setup, TT and FF
     - +116.2, +197.7 ps
     - +114.4, +191.0 ps
   * - hold, SS, TT, FF
     - +27.2, +14.8, +7.5 ps
     - +24.1, +13.8, +8.5 ps
   * - data slew over 70 ps, SS, TT, FF
     - 99, 18, 10 pins, worst 94.4 ps
     - 102, 25, 18 pins, worst 127.0 ps at ``_072632_/C2``
   * - clock pin slew, TT
     - 29.5 ps
     - 30.9 ps
   * - port-register skew, SS
     - 29.0 ps
     - 30.6 ps of 58.8
   * - routing markers, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass
   * - IR drop, power
     - 1.58%, 63.2 mW
     - 1.58%, 63.2 mW
   * - trunk share (own check)
     - 107 of 241 nets, 94.7%
     - 109 of 241 nets, 94.9%
   * - SLVT share, scan, four-state, Liberty, floorplan (own checks)
     - pass
     - pass (3.5% SLVT)

The verdict is ``SIGNOFF FAIL`` with 23 checks passed. As in the run at
``e17a6ba``, routing, clocks and the hold item fail only on pending rows
that nothing fails under any more; those rows are gone from
``signoff/pending`` after this run. Setup at SS misses on ten input paths,
all through the ``axi_rvalid`` enable of the beat register. The flow's own
timing after routing read +3.6 ps there, against -26.0 ps in sign-off, so
the flow's fixed port latency (the mean arrival at SS) is about 30 ps
kinder to the input paths than the sign-off's reference register with its
derates: the two must be brought together. The worst data slew is on
``net48542``, from the foot of the gap to channel B at the height of way
2 (123.7 to 176.3 um at y 82 to 88), which must pass below the macro row;
the macro clock buffer inputs on ``clknet_5_15_0_clk_regs`` follow at
92.7 ps. The worst paths are in runs/signoff_turned_paths.txt.

The RTL change for the input paths is on the branch ``rtl2`` and not in
this run: the beat and spare registers load under registered enables, and
the admission decision from ``req_addr`` ends in a flop of its own. At
placement it met every input path (``req_addr`` to the ready flops +35.2
ps, ``axi_rvalid`` +352.9 ps), but a path from ``u_core.probe_claim`` into
``ready_q`` then missed by 48.1 ps, and one new surviving mutant (the way
compare of ``query_pending`` in the store buffer) has no test yet, so it
stays off ``main``.
