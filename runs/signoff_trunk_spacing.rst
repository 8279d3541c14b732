Run at fbf78cb: the trunk's double-spacing rule restored, stopped in the ECO repair
===================================================================================

``make signoff SIGNOFF_ARGS=--record`` from a clean clone of ``fbf78cb``
(branch ``trunk-spacing``, not merged) with an empty build folder, from
12:26, beside the run of runs/signoff_eco_retry on the same 15 cores (12
threads for routing, 4 for the other stages). Against ``5ce07f7`` the only
change is that the global route stage gives the 245 clock trunk nets
twice the minimum spacing on M5 to M7 again (``create_ndr`` and
``assign_ndr`` in ``flow/global_route.tcl``), because the bound of
runs/clock_coupling found hold at FF failing by 10.2 ps on 128 register
endpoints without the rule, with the clock's coupling counted at 0.5 on
early and 1.5 on late paths, where the run with the rule kept +1.8 ps.

The run was stopped at 16:05, in the trunk pass of its ECO repair stage:
after a detailed route of 7,239 s it would not have reached the sign-off
before this record was due, and its routing stages slowed the run of the
head flow beside it. It has no sign-off result. The figures below are from its own
stage reports and from ``scripts/check_trunk.py`` on its databases, set
against the same stages of the head flow's run (runs/signoff_eco_retry),
whose stages before the last ECO stage equal those of runs/signoff_group6.

.. list-table::
   :header-rows: 1

   * - Figure
     - head flow (runs/signoff_eco_retry)
     - this run, with the rule
   * - second global routes: setup WNS, hold worst (SS, extracted from the
       global routes)
     - +11.1 ps, +11.1 ps
     - -0.7 ps, +6.4 ps
   * - trunk pass markers by iteration
     - 80, 2, 1, 0
     - 98, 28, 13, 6, 6, 0
   * - trunk nets at 95% on M5 to M7 after the trunk pass
     - 230 of 245
     - 227 of 245 (98.6% of 6,194.2 um; lowest ``clknet_group_153``,
       86.7%)
   * - detailed route of the rest: markers by iteration
     - 29,842, 3,790, 2,478, 86, 13, 12, 10, 10, 0
     - 30,963, 3,714, 2,487, 111, 11, 8, 8, 0
   * - detailed route stage, wall time (both runs sharing the cores)
     - 4,979 s
     - 7,239 s
   * - trunk nets at 95% after the detailed route
     - 229 of 245; ``clknet_group_89`` fell to 64.2% of 15.4 um when
       the route of the rest moved its wire
     - 226 of 245; ``clknet_group_89`` fell to 69.8% of 16.8 um (3.1 um
       of M3) in the same way
   * - routed and extracted, before the ECO: setup WNS, slew misses
     - +20.1 ps, 66
     - +6.7 ps, 174
   * - ECO repair plan: setup after slew repair, cells added, nets to
       route again
     - -14.6 ps (TNS -21.9 ps), 819 cells, 1,578 nets
     - -14.0 ps (TNS -1,212.2 ps), 978 cells, 1,936 nets

Reading
-------

The rule costs the data paths and the clock's slew more than the trial of
runs/trunk_share suggested, since that trial applied it only after the
global routes had been made without it. With the rule in the global
route, the second global routes lose 11.8 ps of setup and 4.7 ps of hold;
after the detailed route the run has 2.6 times the slew misses and 13.4 ps
less setup margin, and the ECO repair's slew fixes leave 55 times the
total negative slack for the setup repair to win back. The trunk share
is three nets lower after the trunk pass; the route of the rest then
costs each run the same net. Whether the ECO stages would still reach the sign-off's setup and
hold is not known: the run did not get there.

The clock-coupling weakness of runs/clock_coupling therefore stays open on
the head flow, which has no spacing rule on the trunk. The flow of
``fbf78cb`` stays on its branch and needs a full run with enough time
before it could replace the head's.
