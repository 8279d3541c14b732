Run at ef11d17: the fill's store buffer query off the path to req_ready
=======================================================================

The first layout of the head's RTL, with the drain rule of
runs/store_streams and the sixth change of the specification's section
Changes after RTL freeze. ``make gds`` ran in a checkout of ``251cd84``
from an empty build folder, with 4 threads for the stages before routing
and 13 for routing and the ECO stages: synthesis 05:28 to 05:31,
floorplan to placement 05:33 to 05:48, tree to GDS 05:51 to 09:48, with
two stops in the last ECO stage that ``da84c1b`` mends. Its sign-off
failed on setup, clock transition, port skew and one slew (below). A copy
of that build folder then took the two flow changes of ``da311df`` and
``ef11d17``, which rerun the second path ECO pass and the stages after it
(09:50 to 10:45, with a stop at 10:22 to take ``ef11d17``), and the views (``make do-views``) and one
``signoff run signoff/l1d.toml -j 8 -D flow=build/flow --out
build/signoff_full --record`` ran side by side on it (views 10:45 to
11:11, sign-off 10:45 to 11:33), followed by ``make -k do-own-checks``
(11:11 to 11:20). The
machine also ran the bench, mutants and coverage of this RTL (05:52 to
06:02) and two equivalence proofs (08:24 to 09:53).

Cause
-----

The drain rule's RTL (``c2f134e``) had no layout. Its first placement
(``make cts`` at ``57b48cd``, and ``make place`` at ``da58d6c`` with the
same figures) missed setup at SS by 83.0 ps after detailed placement, TNS
-148.7 ps, into ``ready_q`` and the fill engine's state::

   -83.0  u_core.u_lookup.ready_q/D            <- u_core.miss_valid[3]
   -38.2  u_core.u_miss_unit.fill_state[0]/D   <- u_core.u_miss_unit.need_evict[4]
   -25.7  u_core.u_miss_unit.fill_state[1]/D   <- u_core.miss_valid[3]

The worst path took 709 ps to leave the miss unit at (140, 34), crossed to
the store buffer at (178 to 185, 31 to 34), where a NAND, an AO21, two
OR4s and an AND5 took it to 1,000 ps, and came back to ``ready_q`` at
(143, 31). We synthesized a copy of the RTL with ``keep`` on the lookup's
admission terms and timed it without wires: ``ready_base`` was the late
term (46.4 ps of slack). Its starvation input ``drain_wanted`` came
through the fill's store buffer query, which compared the set and way of
``fill_last ? fill_candidate : fill_entry`` against the seven store buffer
entries. The pick of the next fill (``need_evict``, ``miss_valid`` and the
ordering bits) and a multiplexer of eight lines thus ran in series with the
compares. A fill request only needs its own entry, since ``fill_last``
needs the engine in FILL_OWN and a request needs FILL_CHECK, but the logic
did not show it.

Fix
---

The store buffer now compares all eight miss entries' sets and ways
(``miss_set`` and ``miss_way``, already at its ports) and returns
``miss_rows_pending``. The fill engine takes the bit of ``fill_entry`` in
FILL_CHECK and in its starvation term, and the bit of ``fill_candidate``
during the last write of a line. The eviction query is unchanged.

``scripts/rtl_equiv.sh 85b179a`` proves the new RTL equal to the old one,
with the registers paired by name over the flattened RTL: all 16,504
equivalence points proven, in 88 minutes. On a copy in which the last
write looked at ``fill_entry`` instead of ``fill_candidate`` it leaves the
two ``fill_state`` bits unproven and exits 1.

.. list-table:: Setup at SS (ps)
   :header-rows: 1

   * - Point
     - Before (``da58d6c``)
     - After (``251cd84``)
   * - ``ready_q``, synthesized netlist without wires
     - 44.9 (from ``fill_state``)
     - 119.9 (from ``req_addr[9]``)
   * - ``fill_state``, synthesized netlist without wires
     - not in the worst 40
     - 298.3
   * - WNS after detailed placement
     - -83.0 (TNS -148.7)
     - 0.0 (TNS 0.0)
   * - ``ready_q`` after the tree (4_cts.odb, placement parasitics)
     - not run
     - -12.2 (from ``req_addr[9]``); from registers +445
   * - Cells after synthesis
     - 71,222
     - 71,673

After the tree ``ready_q`` is limited by the request port path through
``candidate_full`` again, as in every earlier layout.

The routed layout and its ECO stages
------------------------------------

Two faults of the last ECO stage (``eco_final``) showed for the first
time. The driver names that it took from OpenSTA lack the escapes of the
database's names, so ``findInst`` found no flop driver
(``u_core.u_axi_master.spare_data[35]$_DFFE_PP_`` in STA,
``...spare_data\[35\]$_DFFE_PP_`` in the database), and a clock gate
that drives a slow clock net has three inputs where the tree-cell move
expects one. ``da84c1b`` takes the database's name and leaves clock gates
in place.

The sign-off of that layout (build of ``251cd84`` with ``da84c1b``)
failed three checks:

* ``slack``: setup -5.2 ps at SS, ``u_core.sb_s2_set[2]`` to ``ready_q``.
  The path ECO's repair had brought ``ready_q`` to +18.1 and +18.2 ps on
  estimates in its two passes, and the routes to -17.0 and -5.2 ps. With
  20.4 ps of hold it was below the 10 ps margin plus the 15 ps of the delay
  buffer, so neither pass delayed its clock.
* ``electrical``: ``_120345_/C`` at 71.7 ps (limit 70) at SS. The last
  stage had seen no slew miss, because its repair had made a pin swap that
  the stage does not apply to the routed database.
* ``clocks``: port skew of ``clk`` 64.5 ps at SS (at most 58.8),
  ``axi_araddr[36]`` at 374.8 ps against a mean of 310.3 ps, 74 of 1,259
  port registers over; clock transition 48.4 ps at TT (at most 45) at
  ``u_core.beat_data[101]``, 5 pins over.

``da311df`` gives the second path ECO pass a skew bar of 20 ps (the repair's
own margin) and 5 ps of hold margin, so ``ready_q`` gets ``eco_skew_0``
there. A first try with a bar of 30 ps and the hold margin left at 10 ps
gave the delay buffer to eight other registers and not to ``ready_q``, and
was stopped before its route. ``ef11d17`` runs the last two ECO stages without pin swaps, so the
slew that is left is judged on the database that is written: that stage
then buffered the net of ``wire109908``.

.. list-table:: Flow's figures at SS on its own extraction (ps)
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Hold after the stage's repair
     - Slew misses
   * - Detailed placement (ideal clocks)
     - 0.0
     - -1.1
     - not counted
   * - Tree, after its setup repair
     - -26.9 (TNS -37.0)
     - after ``cts_hold``: +8.6
     - 81 repaired
   * - Global route, after its repair
     - -52.6 (TNS -842.8)
     - -46.2
     - not counted
   * - Detailed route, extracted (0 markers)
     - -84.5 (TNS -2,212)
     - not repaired here
     - 617
   * - Threshold-voltage swaps (``eco``), as applied
     - -31.9
     - not repaired here
     - 611
   * - ECO repair, after its route
     - -24.4
     - +6.4
     - 101
   * - Last ECO stage, after its route (three tree cells moved)
     - -12.3
     - not repaired here
     - 6
   * - First path ECO pass, routed
     - -17.0
     - repaired to +10.0 before the route
     - 5
   * - Second pass (``da311df``), routed
     - +13.5
     - repaired to +6.7 before the route
     - 1
   * - Last stages (``ef11d17``), routed
     - +13.5
     - not repaired here
     - 0

Sign-off
--------

Verdict of ``signoff run --record`` on the layout of ``ef11d17``::

   PASS  lock, size, structure, design, equiv, bench, grid, coverage,
         crossings, gatesim, macros, lvs, placement, drc, rtl, power,
         mutants, electrical, parasitics, slack, corners, exceptions,
         constrained, sdc, ir, routing, goals
   FAIL  clocks       13 of 16 items passed
         fail port_skew/func/SS/clk: 0.064462 ns (at most 0.0588),
              axi_araddr[36]$_SDFFE_PN0P_/CLK at 0.3748, mean 0.3103;
              74 of 1259 port registers over
         fail slew/func/TT: 48.419 ps (at most 45),
              u_core.beat_data[101]$_DFFE_PP_/CLK; 5 of 10401 pins over
         fail slew/shift/TT: the same
   SIGNOFF FAIL l1d (not signed off): 27 passed; failed: clocks

.. list-table::
   :header-rows: 1

   * - Figure
     - Layout of ``da84c1b``
     - Layout of ``ef11d17``
   * - Setup WNS at SS / TT / FF (ps)
     - **-5.2** / +157.9 / +226.9
     - +13.5 / +157.9 / +226.9
   * - Hold at SS / TT / FF (ps)
     - +28.2 / +17.2 / +10.7
     - +28.0 / +12.2 / +5.4
   * - Data transition, pins over 70 ps at SS
     - **1** (``_120345_/C``, 71.7 ps)
     - 0 (worst 69.9 ps)
   * - Port skew of ``clk`` at SS (ps)
     - **64.5**
     - **64.5**
   * - Clock transition at TT (ps)
     - **48.4**
     - **48.4**
   * - Power at TT on the workload (mW)
     - 62.85
     - 62.85
   * - Cells after synthesis (``size``) / placed
     - 71,665 / 105,167
     - 71,665 / 105,169
   * - Mutants, all / control
     - 96.7% / 85.0%
     - 96.7% / 85.0%

The worst setup path at SS now runs from ``refill[3]`` to the miss unit's
``fill_field[27]`` (runs/signoff_ready_path_paths.txt, written by
scripts/paths_excerpt.py). ``runs/signoff.csv`` holds this run's figures.

Own checks: the trunk share passes 248 of 267 non-leaf clock nets
(``ready_q``'s delayed leaf net at 4.3% among the 19 failures), the SLVT
share is 3.5% of 105,169 cells, the scan chains shift (16 of 16, 10,395
scan flops), the four-state simulation passes (187 samples), Liberty
passes 8 of 8 arcs at each corner and the floorplan check 161 of 161. The
port skew check fails three items with clock pin transitions of up to
53.1 ps at SS, the same leaf as the sign-off's ``clocks``.

Not run or open
---------------

* ``clocks`` fails, and both items are in signoff/pending with their
  figures. The AXI gate's registers came 48 ps after the register tree on
  average on the second global routes (``5_2_clock_trees.txt``: 362.2
  against 314.4 ps at SS) and 47.0 ps in the final database (349.7 against
  302.7 ps on the flow's extraction); the tree's gate balance did not move
  that gate. The
  leaf ``clkbuf_leaf_22_u_core.axi_clk`` drives nine flops near (102 to
  109, 7 to 14) and eleven near (132 to 138, 2 to 14); its route gave 125 ps
  at their clock pins on the extraction of the ECO repair's database, and
  the last ECO stage moved it to (103.5, 6.2), which leaves the east group
  at 48.4 ps at TT. Neither a second leaf driver nor a change of the gate
  balance has been tried.
* Hold at FF is +5.4 ps, since the second path ECO pass now repairs hold
  to 5 ps.
* No sign-off has run with the new pending rows, and this layout was not
  rebuilt from a clean clone. CI (``.ci/run`` in a clean clone with an empty HOME)
  passed on ``ef11d17``, 11:25 to 11:41: bench 16 of 16, coverage,
  mutants, pytest 91, early sign-off at placement, floorplan 161 of 161.
* The ECO stages before the last two still count pin swaps that they do
  not apply in their summaries.
* Mutant 98 (control) survives and is held equivalent by reasoning (see
  the README), without a port-hash run.
