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
on the shake-out GDS of the first session, which was read then only for its
LVS result. ``add_pdn_connect -max_columns 2`` now limits each stack to two
cuts (a rail carries about 10 uA into each stack), and M8 carries no strap.
Both supplies pass ``check_power_grid`` at the floorplan. Placement timing
did not move (WNS +1.2 ps, hold -4.8 ps, 23,702 um2 at 61%).
