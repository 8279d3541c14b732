Run at e2497cd: register clock gates sized and balanced in the tree stage
=========================================================================

The second layout of the RTL of ``588dd09``, with the clock tree of
``e2497cd``: the two register clock gates (miss path and AXI master) are
sized from the RTL's ``ICGx1`` to ``ICGx4`` before the tree is built, a
gate whose registers come more than 32 ps after the register tree on the
tree stage's estimates moves its clock pin up one tree cell, and each
line-buffer macro clock pin gets its own buffer. The build folder took
synthesis and the floorplan from the run of the RTL mends
(runs/signoff_rtl_mends), whose inputs are unchanged; global placement
ran again, because the constraints changed at ``9f40f9e``, and gave a
database byte-equal to that run's (``3_place.odb``, same MD5). One
``make signoff SIGNOFF_ARGS=--record ROUTE_THREADS=13`` ran from 18:56, was
stopped in the views at 22:04 while a trial ECO (below) was set up,
started again at once, and ran to 23:11, taking every earlier stage from
the build folder. The bench of ``b9e3eb0`` (input C of
the way-disable fault) was merged into the checkout while the layout ran;
it is no input of a flow stage.

Bench: input C of the way-disable fault
---------------------------------------

``+test=way_disable`` now also runs the claim-order case with a ``presetn``
pulse of one to three ``pclk`` periods in place of the WAY_DISABLE write,
at the seven offsets of input A (sets 107 to 113), with the first APB read
after the release checked for WAY_DISABLE = 0 and every request answered
within 400 cycles (``b9e3eb0``). With the bench built on the ``rtl/`` of
``a9431bb`` it fails at offsets -4, -1 and 0 at every seed from 1 to 12::

   set 108 with every way enabled again by a presetn of 2 pclk periods:
   5 requests unanswered, the oldest after 400 cycles

and it passes on this RTL, with all twelve runs. The run grew from 42,431
to 48,834 cycles. Weaknesses: only three of the seven offsets reach the
hang; the check that the set is usable afterwards passes on the old RTL
too, since the answer bound ends a hang with a core reset; the ``pclk``
phase of the pulse is not set. The new case moved the random phase's
sequence, which now catches the old hang at 29 of 32 seeds (10 of 12
before) but not at seed 1, the sign-off's; at seed 1 the directed cases
still fail the old RTL. No variant of the random phase that was tried
(toggle rates, lengths, store shares, latencies) caught it at every seed.

Clock trees
-----------

The tree stage sized both gates and moved the AXI gate's clock pin from
its own leaf buffer to the net above it (36.6 ps to 17.3 ps after the
register tree on its estimates). The miss-path gate's registers came
29.3 ps after and stayed. Mean arrival at SS (``5_1_clock_trees.txt`` and
``5_2_clock_trees.txt``):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Group
     - Run of the RTL mends, first routes
     - This run, first routes
     - This run, second routes
   * - register tree (7,412)
     - 330.3 ps
     - 324.6 ps
     - 319.3 ps
   * - AXI gate's registers (653)
     - 374.5 ps
     - 333.2 ps
     - 337.2 ps
   * - miss-path gate's registers (2,249)
     - 340.7 ps
     - 331.6 ps
     - 332.4 ps

Timing through the flow
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage
     - Run of the RTL mends
     - This run
   * - after the tree's repairs
     - -1.9 ps
     - -0.0 ps, hold +9.1 ps (4,926 hold buffers)
   * - first global routes
     - -98.9 ps, TNS -7.48 ns, 834 slew misses
     - -85.5 ps, TNS -1.02 ns, 859 slew misses
   * - second global routes
     - -41.0 ps, TNS -0.08 ns, 347 slew misses
     - -97.7 ps, TNS -1.19 ns, 435 slew misses
   * - routed, after threshold-voltage swaps
     - -15.8 ps
     - -111.5 ps (299 swaps)
   * - after the ECO repair's route
     - -36.6 ps
     - -47.5 ps, TNS -2.98 ns, 15 router markers
   * - last ECO stage, after its route
     - -11.8 ps
     - -22.0 ps, TNS -0.08 ns, 1 router marker
   * - threshold-voltage swaps at the end
     - -11.8 ps
     - -2.6 ps

The worst paths after detailed routing end at the enables of the four
clock gates (-89.9 to -111.5 ps), from ``u_core.miss_valid[6]`` through
some 30 cells. The capture edge at a gate's clock pin comes about 230 ps
before the launching register's, so the enable has 1.176 ns less that
skew. In the run of the RTL mends the same endpoint of the line buffer's
write gate arrived 123 ps earlier at the same stage (1,251.5 against
1,374.4 ps), with the gate's clock at the same point. The difference
comes from the repairs between the tree and the second global routes:
the placement is the same, and on the first routes this run was the
better one. Swaps alone could not help there, since the cells of that
path were SLVT already, and the ECO repair's sizing and buffering brought
it back.

Sign-off
--------

Sign-off's own lines::

   SIGNOFF FAIL l1d (not signed off): 25 passed; failed: routing, slack,
     electrical; not applicable: frozen, antenna, rebuilt, levels, faults,
     record
   fail setup/func/SS: -0.021955 ns (at least 0), u_core.miss_valid[6]$_SDFF_PN0_/QN
     to u_core.u_gate_buffer_write.u_icg/ENA; 6 of 22180 endpoints miss,
     by 0.07276 ns in all
   fail hold/func/FF: -0.002044 ns (at least 0),
     u_core.u_store_buffer.image[4][28]$_DFFE_PP_/QN to
     u_core.u_store_buffer.image[6][89]$_DFFE_PP_/SI; 1 of 22172 endpoints
   fail slew/func/SS: 2 pins over; worst _081212_/E 0.07015 ns (at most
     0.07), place84912/A 0.0701 ns (at most 0.07)
   fail rules/Metal_Spacing/M3: 1 in routing/violations.txt: VDD and
     _023459_ at 118.208 35.370 um

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - Run of the RTL mends
     - This run
   * - setup at SS, TT, FF
     - -11.8, +127.4, +196.5 ps
     - **-22.0**, +128.6, +200.6 ps
   * - hold at SS, TT, FF
     - +1.4, -2.8, -7.2 ps
     - +13.2, +4.1, **-2.0** ps
   * - port skew of ``clk`` at SS
     - 63.6 ps, 167 AXI registers over
     - 46.2 ps (at most 58.8), none over
   * - data transition at SS
     - AXI gate output and root input 102 ps
     - 2 pins at 70.15 and 70.10 ps (at most 70)
   * - line buffer ``wclk`` at TT
     - 84 ps
     - within 63.6 ps (worst pin of the corner)
   * - equiv, rtl, gatesim
     - fail (inverted net)
     - pass (6, 7 and 24 items)
   * - power, IR drop
     - not computed
     - 62.09 mW at TT on the workload, 0.73% VDD, 1.11% VSS
   * - router markers
     - 0
     - 1 (M3 spacing)

The other checks pass: lock, size, structure, design, bench (16 of 16,
with input C), coverage, placement, lvs, grid, crossings, drc, macros,
mutants (survivors 3, 102 and 107 as before), parasitics, corners,
constrained, clocks, exceptions, sdc, ir and goals. The bench figures are
those of the run of the RTL mends: 27.18 GB/s on the 1:1 mix and 27.10
GB/s for loads alone, each store pattern and the random order. 103,145
cells, 780,837 um of wire.

Own checks: SLVT share 4.4% of 103,145 cells, scan shift 16 of 16 chains
(10,402 scan flops), four-state simulation 187 samples, floorplan checks
161 of 161 on the global and the legal placement (run again after the
sign-off, because synthesis's cell report had not been taken into the
build folder with the netlist). The trunk share fails on 32 of 272 nets
(98.0% of 6,858.5 um on M5 to M7). The port-register check fails by its
own clock-transition bound: 45.0 ps at SS on the clock pins, against 45
(sign-off's clocks check, at TT, reads 39.1 ps).

What is left
------------

* Setup: the enables of the line buffer's two gates (-22.0 and -21.7 ps),
  of the miss-path gate (-14.0 ps) and three more endpoints. The enable
  path in ``runs/signoff_clock_gates_paths.txt`` is SLVT end to end; it
  spends 186 ps in six buffers from ``_076579_`` to the gate. The gates
  hang two to four cells below the root, so the capture edge at their
  clock pins comes about 230 ps before the launching register's edge.
* Hold: one scan path at FF, by 2.0 ps.
* Slew: two data pins at SS, by 0.15 ps and 0.10 ps.
* Routing: one M3 spacing marker that the last ECO stage's route left
  (its reroute ended with 1 marker); the ECO repair's route had left 15,
  near the low line-buffer macro.

Trial ECO on the run of the RTL mends
-------------------------------------

While this run routed, the same two gates and the line buffer's clock
buffers were changed on the routed database of the run of the RTL mends
instead, after its fixed last ECO stage (``runs/trials/eco_gates.tcl`` and
``runs/trials/eco_gates.patch``, which apply to the flow of ``d13c5a1``;
the script goes to flow/). The ECO sized the AXI and miss-path gates to
``ICGx4``, gave each line-buffer macro clock pin a buffer of its own, and
routed the 13 changed nets again in 1,614 s at 4 threads with no marker
left. Its timing on the extracted wires was -16.8 ps at SS, TNS -0.43 ns,
and -12.1 ps after 97 threshold-voltage swaps: the faster gated trees
took the setup of paths into their registers. It was not taken on to the
views or the sign-off, since it missed setup by as much as that run had.

Not run: the clock coupling bound (runs/clock_coupling), the macro path
table and the cell-origin table on this run.
