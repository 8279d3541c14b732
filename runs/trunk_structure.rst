Clock trunk share: group buffers stand back from their leaves
=============================================================

The trunk share of release 1.1 misses on 16 of 245 non-leaf clock nets
(runs/signoff_eco_retry). Fifteen are group nets of 4.4 to 12.6 um that
join a BUFx6f group buffer to the four leaf buffers of its group, and
those leaf buffers stand 3 to 5 um apart in the register arrays. This
record follows the cause into the tree's structure and tries a fix there,
on the tree stage and the global routes. No full run has been made with
it.

Where the wire below M5 comes from
----------------------------------

``runs/trials/trunk_calibrate.py`` sets the routed share of every trunk net
in the final database of runs/signoff_eco_retry against its pin count and
the spanning length of its pins. The wire below M5 is 0.07 um a pin at the
median, 0.13 um at the 90th percentile and 0.31 um at most (on branch
nets), and the routed length is 0.95 of the spanning length at the median.
Among the 159 group nets, the share falls with the spanning length a pin:

.. list-table::
   :header-rows: 1

   * - Spanning length a pin
     - Group nets
     - Under 95%
   * - 1 to 2 um
     - 8
     - 4
   * - 2 to 3 um
     - 36
     - 7
   * - 3 to 4 um
     - 50
     - 4
   * - 4 um and more
     - 65
     - 0

So the router is not the limit: a group net that is short for its pins
misses whatever the route does between them, and one that is long enough
passes. At 0.3 um below M5 a pin, a net needs 6 um of spanning length a
pin to keep 95%.

The change
----------

``flow/cts.tcl`` (branch ``trunk-structure-ndr``, ``dc47496``) places each
group buffer so that the spanning tree of its net is 6 um a pin
(``CTS_TRUNK_UM_PER_PIN``). The buffer moves from the centre of its leaves
towards the branch driver, at most 80% of the way, where the branch net
stays at least as long as it was or as 6 um a pin; otherwise it moves in
the nearest of eight directions that gives the length, at most 30 um
(``CTS_STAND_BACK_UM``), inside the core and off the macros and their
halos. The macro clock taps are then chosen by the place of the leaf
nearest the pin, no longer by the place of the tree buffer above it: with
the stand-back, that choice put the line buffer's clock gates on the
root's delay buffer, 113 ps early at SS. The branch also restores the
trunk's double-spacing rule in the global route (``fbf78cb``).

On the placement of runs/signoff_eco_retry, 138 of the 159 group buffers
stand back, by 1,326 um in all: on 30 branch nets towards the driver and
on 10 to one side. ``runs/trials/trunk_predict.py`` on the tree database
(``4_cts.odb``) gives:

.. list-table::
   :header-rows: 1

   * - Predicted under 95%, of the non-leaf nets
     - release 1.1 (runs/signoff_eco_retry)
     - stand-back
   * - at 0.22 um below M5 a pin
     - 118 of 245
     - 5 of 247
   * - at 0.3 um below M5 a pin
     - 153 of 245
     - 138 of 247

The rule places the buffers at exactly 6 um a pin and legalisation then
moves them a little, so most group nets sit just at the edge of the 0.3 um
prediction, and a margin in the rule is still needed before the 0.3 um
prediction passes. The five nets under at 0.22 um are not group nets: the
register root's net (2 pins, 5.1 um), the ``pclk`` repeater's net, the
first ``clk`` root net and the AXI gate's and a delay buffer's output nets.
In runs/signoff_eco_retry they routed at 96.6% to 98.3%.

Tree and global routes
----------------------

Both trials start from the placement of runs/signoff_eco_retry (equal
databases up to ``3_place.odb``) and ran at four threads beside the
release run. "Stand-back" is the tree change alone, "with the rule" adds
the double-spacing rule on the trunk in the global route.

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.1
     - stand-back
     - stand-back, with the rule
   * - hold cells at the tree stage
     - 5,048
     - 5,311
     - 5,311
   * - register tree, SS mean (min to max), first global routes
     - 328.6 (309.5 to 361.7) ps
     - 330.0 (311.3 to 356.7) ps
     - 324.7 (308.8 to 349.5) ps
   * - gated registers, SS mean, first global routes
     - 326.0 ps
     - 327.2 ps
     - 327.7 ps
   * - AXI and miss-path gates' trees, SS mean
     - 329.0, 325.1 ps
     - 332.4, 325.6 ps
     - 331.2, 326.6 ps
   * - register tree and gated registers, FF mean
     - 201.3, 200.5 ps
     - 202.3, 201.3 ps
     - 198.2, 201.7 ps
   * - first global routes: setup WNS, hold worst, slew misses
     - -28.9 ps, +1.1 ps, 132
     - -42.0 ps, -0.9 ps, 91
     - -37.9 ps, +3.4 ps, 84
   * - cells added by the global-route repair
     - 6,799
     - 6,803
     - 6,583
   * - second global routes: setup WNS, hold worst, slew misses
     - +11.1 ps, +11.1 ps, 34
     - +14.2 ps, +8.3 ps, 31
     - +12.3 ps, +10.0 ps, 45
   * - overflow on the second global routes
     - 0
     - 0
     - 0

The register tree's spread at SS narrows from 52.2 ps to 40.7 ps with the
rule, and the register and gated trees stay within 3 ps of each other at
SS and FF. With the rule the second global routes keep +12.3 ps of setup
and +10.0 ps of hold, where the rule alone on the tree of release 1.1 left
-0.7 ps and +6.4 ps (runs/signoff_trunk_spacing): the longer group nets
take the trunk's extra spacing without the setup loss.

Trunk pass
----------

The trunk pass (``flow/trunk_route.tcl``) on the second global routes with
the rule ran at four threads in 45 minutes and was read with
``scripts/check_trunk.py``:

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.1, no rule (runs/signoff_eco_retry)
     - release 1.1 tree, with the rule (runs/signoff_trunk_spacing)
     - stand-back, with the rule
   * - trunk pass markers by iteration
     - 80, 2, 1, 0
     - 98, 28, 13, 6, 6, 0
     - 129, 37, 11, 7, 7, 0
   * - trunk nets at 95% on M5 to M7 after the pass
     - 230 of 245
     - 227 of 245
     - 245 of 247
   * - trunk wire, share on M5 to M7
     - 6,161 um (after the detailed route), 98.5%
     - 6,194 um, 98.6%
     - 7,075 um, 98.8%

The two nets left are group nets with the rule's length but routed
shorter than their spanning tree: ``clknet_group_149`` keeps 94.6% of
17.6 um (1.0 um below M5 at 4 pins) and ``clknet_group_104`` 94.9% of
26.0 um (1.4 um at 5 pins).

Seven microns a pin
-------------------

A third trial (``1a9c90c``) sets ``CTS_TRUNK_UM_PER_PIN`` to 7, with the rule, to give
the group nets a margin over their routed length. On the tree database
145 group buffers stand back, by 1,821 um in all, and at 0.3 um below M5
a pin every group net is predicted at 95% or more: 14 nets are predicted
under, all of them root, gate, repeater and branch nets (the five of the
0.22 um prediction and nine more). On the global routes:

.. list-table::
   :header-rows: 1

   * - Figure
     - 6 um a pin, with the rule
     - 7 um a pin, with the rule
   * - hold cells at the tree stage
     - 5,311
     - 5,383
   * - first global routes: setup WNS, hold worst, slew misses
     - -37.9 ps, +3.4 ps, 84
     - -34.1 ps, +5.8 ps, 131
   * - register tree, gated registers, SS mean (first global routes)
     - 324.7, 327.7 ps
     - 327.3, 329.0 ps
   * - register tree, SS min to max
     - 308.8 to 349.5 ps
     - 310.7 to 348.8 ps
   * - cells added by the global-route repair
     - 6,583
     - 6,596
   * - second global routes: setup WNS, hold worst, slew misses
     - +12.3 ps, +10.0 ps, 45
     - +1.4 ps, +9.1 ps, 17
   * - overflow
     - 0
     - 0

Setup and hold are met on the second global routes of both, but 7 um a
pin leaves 10.9 ps less setup. Its trunk pass was stopped after a few
minutes to leave the cores to the sign-off of the release run, so its
trunk share after the pass is not known.

The last ECO stage
------------------

A moved clock cell's nets should be routed by the trunk pass with the
rule too. The trunk pass run on the last ECO stage's database of
runs/signoff_eco_retry (``5_5_eco_final_unrouted.odb``, every other net
routed) reported 1,310,607 markers at 30% of its first iteration and
2,026,200 at 60%, at 16.6 GB, and was stopped after 11 minutes: with
every other net's wire in place, the blockages on M2 to M4 lie over their
wires. The route of that stage therefore still takes a moved clock cell's
nets without the trunk pass; the net keeps the spacing rule, which the
database carries from the global route. This is open.

What was not run
----------------

No detailed route of the rest, ECO stage or sign-off has been run with
either setting. The root, gate, repeater and branch nets that the 0.3 um
prediction still puts under 95% are not yet covered by a structural rule;
in runs/signoff_eco_retry they routed at 96.6% to 99.1%. The spacing rule's effect on the slew misses after the
detailed route (174 against 66 in runs/signoff_trunk_spacing) and the
coupling bound of runs/clock_coupling on a routed database with the rule
are still to be measured in a full run.
