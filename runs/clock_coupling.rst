Coupling capacitance on the clock: a bound on its timing effect
===============================================================

The trunk pass (runs/trunk_share) routes the clock trunk without the rule
of twice the minimum spacing, and the trunk then carries 77% more coupling
capacitance a micron. The timer of this flow (OpenSTA in OpenROAD 26Q2)
has no crosstalk delay calculation, and no crosstalk analysis was run.
This record bounds instead how far the sign-off's timing moves when the
coupling capacitance of every clock net counts more on late paths and
less on early ones. It is a trial on two finished runs, not a change to
the flow.

Method
------

``runs/trials/clock_coupling.py`` copies the sign-off's extracted SPEF and
scales every coupling capacitance in the section of a clock net (the 752
nets with wire that the own trunk check finds from ``clk`` and ``pclk``,
leaf nets included) by a factor; the other nets' sections stay as they
are. ``runs/trials/clock_coupling_sta.tcl`` reads the final database with
one corner's views, one scaled copy as the early parasitics and another as
the late ones, then the functional constraints of the sign-off (derates,
uncertainty, port budgets from the propagated clock), and reports the
worst setup and hold slack, the same between registers alone, and the
clock's latency. The timer treats a coupling capacitance as one to ground
times the factor, so:

* early 1, late 1 is the sign-off's own reading. It gives the sign-off
  timer's worst setup and hold slack at SS, TT and FF to 0.1 ps (its
  ``sta.tsv``: at fa4cdaf +3.4, +161.6 and +215.6 ps setup, with the
  output port ``axi_rready`` worst at TT and FF, and +24.8, +14.2 and
  +9.0 ps hold).
* early 0.5, late 1.5: every clock net's neighbours switch half as
  strongly against its late edges and with its early edges.
* early 0, late 2: the Miller bound, every neighbour of every clock net
  switching at the worst moment in the worst direction.

Both are bounds without timing windows: a real neighbour switches only
when its own path does, and not against the launch and the capture clock
of one path at once beyond what reconvergence removes. The reports show
the timer's reconvergence credit on register-to-register paths. A port's
budget counts from a reference register's arrival, which the scaled
clock moves too, so port paths are given apart.

Two runs were read: fa4cdaf (runs/signoff_group6, trunk routed first,
no spacing rule) and 2735401 (runs/signoff_long_nets, with the rule).
Their clock nets carry 1,324.0 fF and 1,107.5 fF of coupling capacitance.

Results
-------

Slack in ps; in brackets the failing endpoints, between registers alone
where the register and all-path figures differ.

.. list-table::
   :header-rows: 1

   * - Run, clock coupling early / late
     - Setup SS
     - Hold SS
     - Hold TT
     - Hold FF
     - Clock latency at SS, early to late
   * - fa4cdaf, 1 / 1 (sign-off)
     - +3.4
     - +24.8
     - +14.2
     - +9.0
     - 268.8 to 385.7
   * - fa4cdaf, 0.5 / 1.5
     - -14.6 (242)
     - +2.1 between registers; -3.3 (1) on a port
     - -2.9 (14)
     - -10.2 (128)
     - 256.4 to 407.5
   * - fa4cdaf, 0 / 2
     - -33.3 (456); -43.7 on a port
     - -25.8 (244)
     - -27.2 (530)
     - -29.7 (1,018)
     - 237.6 to 429.2
   * - 2735401, 1 / 1 (sign-off)
     - +0.4
     - +27.5
     - +16.6
     - +10.9
     - 258.8 to 362.7
   * - 2735401, 0.5 / 1.5
     - -12.3 (175)
     - +11.8
     - +5.3
     - +1.8
     - 250.5 to 374.7
   * - 2735401, 0 / 2
     - -25.5 (353)
     - -4.5 (5)
     - -6.8 (51)
     - -8.0 (277)
     - 241.8 to 386.2

Setup at TT and FF keeps more than 100 ps in every case (at fa4cdaf,
0 / 2: +111.8 and +194.4 ps).

What it shows
-------------

* Setup at SS has 0.4 to 3.4 ps of margin, so any slowing of the clock's
  late edges that does not slow the early ones as much costs it. Half the
  Miller bound takes 18.0 ps of setup at fa4cdaf and 12.7 ps at 2735401.
* Hold depends on the spacing rule. With it, half the Miller bound leaves
  +1.8 ps at FF; without it, 128 register endpoints fail at FF by up to
  10.2 ps and 14 at TT. Between registers, half the bound costs 15.7,
  11.3 and 9.1 ps of hold at SS, TT and FF with the rule and 22.7, 17.1
  and 19.2 ps without it; the full bound costs 32.0, 23.4 and 18.9 ps with
  the rule and 50.6, 41.4 and 38.7 ps without it.
* The late clock edge moves by up to 43.5 ps at SS at the full bound
  without the rule and 23.5 ps with it.

The block has not been through a crosstalk analysis with timing windows,
and these bounds do not replace one. What they show is that the present
margins would not cover the clock's coupling at half the worst case, and
that the trunk pass's wiring without the spacing rule makes the clock's
hold about 1.5 to 2.1 times as sensitive. Before the design could be
handed off for tape-out it needs a windowed crosstalk analysis of the clock, and very likely the
spacing rule or shields back on the trunk, where the trunk share would
then have to be met with them (216 of 245 trunk nets after the trunk pass
with the rule, against 224 without, in the trial of runs/trunk_share).
A full run with the rule back in the global route stage
(runs/signoff_trunk_spacing) was stopped in its ECO repair stage: the
rule cost 11.8 ps of setup on the second global routes and 108 more slew
misses after the detailed route, and kept 226 of 245 trunk nets at 95%.
This stays open.

The head layout
---------------

The same trial on the signed-off layout of runs/signoff_enable_copies
(sign-off at ``6c02610``), whose trunk has no spacing rule and whose 820
clock nets with wire carry 1,538.6 fF of coupling capacitance. The 1 / 1
reading equals the sign-off's figures to 0.1 ps. Slack in ps, failing
endpoints in brackets, register-to-register figures after the semicolon:

.. list-table::
   :header-rows: 1

   * - Clock coupling early / late
     - Setup SS
     - Hold SS
     - Hold TT
     - Hold FF
     - Clock latency at SS, early to late
   * - 1 / 1 (sign-off)
     - +17.6
     - +25.7
     - +16.4
     - +10.3
     - 220.8 to 398.5
   * - 0.5 / 1.5
     - -21.4 (205); -20.2 (62)
     - -10.6 (6); -4.9 (4)
     - -17.2 (96); -11.7 (81)
     - -18.4 (400); -15.9 (333)
     - 202.7 to 428.4

Setup at TT and FF keeps +110.1 and +185.7 ps at 0.5 / 1.5. Half the
Miller bound takes 39.0 ps of setup at SS and 28.7 ps of hold at FF here,
against 18.0 and 19.2 ps at ``fa4cdaf``, so the head is more sensitive to
the clock's coupling than release 1.1, and its margins do not cover half
the bound either. The full bound (0 / 2) was not run on this layout.

Commands
--------

On the build folder of each run, for each factor pair and corner
(``slow``, ``typical``, ``fast``), 2 threads::

   openroad -python -exit runs/trials/clock_coupling.py build/flow/results/6_final.odb \
     build/signoff_full/parasitics/SS.spef coupling_2.spef 2
   make openroad-script SCRIPT=runs/trials/clock_coupling_sta.tcl \
     STAGE_INPUT=build/flow/results/6_final.odb CORNERS=slow THREADS=2 \
     SPEF_MIN=coupling_0.spef SPEF_MAX=coupling_2.spef

The sign-off's SPEF of the three corners are one extraction (equal
files), so one scaled copy serves each corner.
