Release run at 4f735c1 (release 1.2)
====================================

Release 1.2 is the layout of runs/signoff_enable_copies, rebuilt from a
clean clone. That layout had been put together in steps: every stage up to
the last threshold-voltage swaps came from the build folder of the run at
``e2497cd``, and the path ECO of ``d91ee5c`` ran on it afterwards, so no
single run had shown that the committed files give it. ``4f735c1`` sets
the routing thread count in ``flow/config.mk`` to 13, the count with which
those stages were routed, and changes nothing else that a flow stage reads.

``make signoff SIGNOFF_ARGS=--release`` ran in a clone of ``4f735c1`` with
an empty build folder from 05:30, on 15 cores (13 threads for routing, 4
for the other stages). To leave time for the sign-off, make was stopped
once the GDS was written (09:51, 4 h 21 min after the start), and the views (``make do-views``)
and the release sign-off, ``signoff run signoff/l1d.toml -j 8 -D
flow=build/flow --out build/signoff_release --release`` from a second
clone of ``4f735c1`` whose ``build`` links to the same folder, then ran
side by side: the views from 09:51 to 10:17 and the sign-off from 09:51 to
10:26. The own checks (``make -k do-own-checks``)
followed the views. The machine was shared with bench and CI runs of
later commits and with a synthesis-to-tree run of the head's RTL (4
threads, 07:47 to 08:24).

Sign-off's verdict (``--release``)::

   PASS  lock, size, structure, design, equiv, crossings, lvs, coverage,
         bench, grid, placement, gatesim, power, macros, drc, parasitics,
         electrical, slack, corners, ir, mutants, rtl, constrained, clocks,
         exceptions, sdc, routing, goals, record (32 of 32 items)
   SIGNOFF PASS l1d: 29 passed; not applicable: frozen, antenna, rebuilt,
         levels, faults

``record`` found every figure of the run within its tolerance of
``runs/signoff.csv``, which the sign-off at ``6c02610`` wrote. Of the 139
figures in the two runs' ``report.json``, all but one are exactly equal:
setup +17.6 ps and hold +10.3 ps (the sign-off's worst), 62.11 mW, 69,451
cells after synthesis, 781,080 um of wire. The one that differs is the
RTL simulation's wall time (2.32 s against 2.48 s). The pending rows
(trunk share, store hit streams) name no check of the command, so
``--release`` reports nothing open, and the block is still not signed off
as a whole.

Against runs/signoff_enable_copies
----------------------------------

Each file of the run's ``build/flow/results`` was compared with the same
file of the build of runs/signoff_enable_copies. All 63 databases,
netlists, change lists and views from ``1_synth.v`` to ``6_final.odb``,
including ``5_7_eco_paths_changes.txt`` and ``5_8_eco_paths2_changes.txt``
of the path ECO, the LEF, the Liberty views at SS, TT and FF and the SDC of
both modes, are byte-equal. The SPEF files differ only in their ``*DATE``
line, and the GDS only in the time stamps of its library and structure
records (18,427,048 records, compared record by record with the time
stamps blanked). The 38 stage reports that both builds hold are equal. The
layout that the committed files give is therefore the signed-off layout,
and the README's figures and picture hold for release 1.2.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stages
     - Minutes
   * - Synthesis to detailed placement (lib to place_detail)
     - 15.6
   * - Clock tree and its setup and hold repair
     - 17.6
   * - Global route and its repair
     - 26.1
   * - Detailed route with the trunk pass
     - 36.6
   * - ECO stages (eco, eco_repair, eco_final, eco_swaps)
     - 114.8
   * - Path ECO, two passes, final swaps (eco_paths to eco_paths_swaps)
     - 49.2
   * - Final database and GDS
     - 0.9
   * - Views (``make do-views``), beside the sign-off
     - 26
   * - Release sign-off, 8 jobs
     - 35

The ECO repair stage took 75 minutes of the 4 h 21 min, as in the run at
``e2497cd`` (77).

Own checks
----------

``make -k do-own-checks`` after the views, 10:17 to 10:21. Every own check
passes except the trunk share, as in runs/signoff_enable_copies:

* trunk share: 240 passed, 33 failed (the same 33 nets, among them the
  ``ready_q`` leaf net at 0%), so the command exits with an error;
* SLVT share 4.7% of 103,255 cells, at most 32%;
* port registers and clock pins: 0 failures;
* scan shift: 16 of 16 chains, 10,402 scan flops, 753 shift cycles;
* four-state simulation: 187 samples of 9 control outputs;
* Liberty views: 8 of 8 arcs within 2 ps or 1% at SS, TT and FF, with
  the fast view's clock-to-output at the fast corner (``rsp_valid`` 244.2
  ps early, against 489.3 ps late at SS);
* floorplan checks: 161 of 161 on both databases.

Not run
-------

The layout picture was not drawn again, since the final database is the
one of runs/signoff_enable_copies and its picture stands
(runs/l1d_routed_enable_copies.png). ``make signoff`` was stopped after the GDS and did
not reach its own views and sign-off steps, which the two commands above
replaced, so unlike release 1.1 this was not one uninterrupted ``make
signoff``. ``runs/signoff.csv`` was not written again, and the ``record``
check compared the run's figures with it.
