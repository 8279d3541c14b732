Clock trunk share: where the lower-metal wire comes from
=======================================================

The specification keeps at least 95% of the wire of every clock net above
the leaf level on M5 to M7. ``make do-check-trunk`` measures each such net
on the routed database. Every full run so far has failed it, the last
four by 129 to 131 nets, although the global router gives these nets only M5 to M7
outside the cells' own GCells. This record reads the wire of the run at
``2735401`` (runs/signoff_long_nets) and judges changes by trials on its
databases. The last section gives the change that went into the flow at
``ddd89c1``.

What the wire is
----------------

On the detailed routes of that run (``5_2_route.odb``) the check gives::

   clock nets 760: 245 trunk, 515 leaf
   trunk wire 6092.2 um, 94.6% on M5 M6 M7
   lowest share 0.0% on delaynet_0_clk (1.5 um)
   trunk check: 112 passed, 133 failed (at least 95% each)

The 245 trunk nets have 1,001 pins and 329 um of wire below M5 (M2 49.4,
M3 125.5, M4 154.2 um), 0.33 um a pin (``runs/trials/trunk_wire.py``).
Three kinds of net fail:

* Nets between cells that stand side by side. The net from the register
  root buffer to the builder's root (``clk_regs``, 0.4 um), the outputs of
  the AXI and line-buffer clock gates (``u_core.axi_clk``, ``net59635``,
  ``net59636``, 1.1 to 1.5 um), the first delay buffer's output
  (``delaynet_0_clk``) and the ``pclk`` port net (2.8 um) are shorter than
  the via stacks from M1 to M5 at their two pins. No route can put 95% of
  them on M5.
* The group nets under each branch (159 of the 245). Each joins up to four
  leaf buffers, and in the register arrays the leaf buffers stand 3 to 5 um
  apart. The spanning tree of a group net's pins is 4.0 um a pin at the
  median (3.2 and 4.8 um at the quartiles), where 0.3 um of lower metal a
  pin needs 6 um a pin. On that estimate (``runs/trials/trunk_predict.py``
  on the tree's database) 153 of the 245 trunk nets fail, 138 of them
  group nets. On the routes 133 fail.
* Short connections that the detailed router makes below M5 between two
  pins of one net. On ``clknet_group_103`` it runs 2.5 um of M4 from the
  group buffer to ``clkbuf_leaf_203_clk_regs`` at y 66.684 um, outside the
  net's M4 guides, which cover only the GCells of its pins. The router
  follows guides at a cost, not strictly, and detailed_route has no layer
  range for single nets.

Trial: the double-spacing rule
------------------------------

The global route stage gives trunk nets a rule of twice the minimum
spacing on M5 to M7. Near a pin the router then needs a wider free slot on
M5 and stays on M4 more often. ``runs/trials/trunk_reroute.tcl`` removes
the wires of the 245 trunk nets on ``5_2_route.odb`` and routes them again
with every other wire in place, once with the rule and once without it
(4 threads, about 20 minutes each, 0 markers after three iterations).

.. list-table::
   :header-rows: 1

   * - Trunk routes
     - Nets at 95% or more
     - Wire below M5
     - Share of all trunk wire
   * - detailed route of the run
     - 112 of 245
     - 329.1 um (0.33 um a pin)
     - 94.6%
   * - routed again, with the rule
     - 113 of 245
     - 300.8 um (0.30 um a pin)
     - 95.1%
   * - routed again, without the rule
     - 127 of 245
     - 259.6 um (0.26 um a pin)
     - 95.7%

Without the rule, 14 more nets pass and a pin costs 0.26 um instead of
0.30 um. The rule's own purpose, less coupling onto the clock, is not
measured here; the sign-off's clock slew and skew passed with it.

Trial: larger leaf groups
-------------------------

A group net with more leaf buffers spans more wire for each pin, because
its buffers lie farther apart. With ``CTS_LEAF_GROUP`` at 8 instead of 4,
the tree stage on the run's placement makes 82 group nets instead of 159
(170 trunk nets instead of 245), with 5.5 um of spanning tree a pin at the
median (4.8 and 6.5 um at the quartiles). The trial took that tree through
the flow's own stages to the detailed route (``make do-cts do-route
CTS_LEAF_GROUP=8 ECO=0``, 6 routing threads, 0 markers after 8
iterations), and then routed its trunk nets again without the spacing rule
as above.

.. list-table::
   :header-rows: 1

   * - Tree and trunk routes
     - Trunk nets
     - Predicted under 95%
     - Routed: at 95% or more
     - Wire below M5
   * - groups of 4 (the run), with the rule
     - 245
     - 153 at 0.30 um a pin
     - 112
     - 329.1 um (0.33 um a pin)
   * - groups of 8, with the rule
     - 170
     - 76 at 0.30 um a pin
     - 90 (80 under)
     - 283.8 um (0.33 um a pin)
   * - groups of 8, routed again without the rule
     - 170
     - 56 at 0.26 um a pin
     - 107 (63 under), 96.2% of all trunk wire
     - 223.3 um (0.26 um a pin)

The larger groups cost the tree. On the first global routes the register
tree's mean insertion delay at SS rose from 322.5 to 334.1 ps and the gated
registers' from 318.7 to 340.3 ps, so the two trees, balanced within 4 ps
in the run, lie 6 ps apart. The macro clock pins, hung one level above the
leaves, spread from 307.7 to 348.7 ps to 222.5 to 364.2 ps, because with
eight leaves to a group the level above a leaf is a group net of another
span. Setup on the second global routes was +12.9 ps and hold +12.3 ps with 28 slew
misses (the run: +10.9 ps, +11.6 ps and 29). The macro clock buffers would
need to move with the change before it could go into a full run.

Cause and what is left
----------------------

A net of n pins holds 95% on M5 to M7 only if it has about 5 to 6 um of
wire for each pin, since each pin's via stack and its approach cost 0.26
to 0.33 um below M5. The trunk nets near the leaves join buffers that are
closer than that, and the nets from a clock gate or a root buffer to the
cell beside it have no room for an upper-layer wire at all. Larger groups
and the removal of the spacing rule both help and together leave 63 of 170
trunk nets under 95%. Meeting the rule for every net needs
a tree with no trunk net between neighbouring cells: leaf buffers at least
about 6 um apart, which takes about three times the 20 flops of a leaf
today (their clock pins reach 37.1 ps at TT in the sign-off, against a
limit of 45 ps), and clock gates and root buffers placed with room between
them and the cells they drive. This stays open under the pending row.

Trial: the trunk routed alone
-----------------------------

The stretches below M5 are not forced by the signals. With the trunk nets
routed alone on the run's global routes (``runs/trials/trunk_alone.tcl``,
every other net without guides, 3 threads), the router still joins pins up
to about 5 um apart on M2 to M4. On ``clknet_group_135`` it ran 1.15 um of
M2 between two pins whose GCells have M2 guides only at the pins. A hop
over M5 and M6 costs it four more vias each way.

The later trials block M2 to M4 for this pass everywhere but in
a window round each trunk pin (the pin's box grown by the margin), so that
only the via stacks stay below M5.

.. list-table::
   :header-rows: 1

   * - Trunk nets routed alone
     - At 95% or more
     - Wire below M5
     - Route time
   * - spacing rule, no blockages
     - 125 of 245
     - 280.4 um (0.28 um a pin)
     - 9 min
   * - spacing rule, windows of 0.4 um
     - 152 of 245
     - 208.4 um (0.21 um a pin)
     - 14 min
   * - spacing rule, windows of 0.15 um
     - 216 of 245
     - 94.1 um (0.09 um a pin)
     - 20 min
   * - no spacing rule, windows of 0.15 um
     - 224 of 245
     - 85.1 um (0.09 um a pin)
     - 10 min

Within a 0.4 um window the router still took up to 0.57 um of M4 at a pin.
With 0.15 um it builds the stacks, and what is left below M5 sits where two
pins' windows touch (a group buffer legalised beside one of its leaf
buffers, 0.54 um of M2 on ``clknet_group_88``) or along the 0.64 um wide
output pin of a group buffer. Four of the 21 nets left are nets between
neighbouring cells.

The other nets were then routed round the trunk wires from the saved global
routes, 20 iterations at most on 8 threads:

.. list-table::
   :header-rows: 1

   * - Route of the other nets
     - Markers left
     - Trunk nets at 95% or more
   * - same session order, trunk nets without guides, on the first trial
       (``runs/trials/trunk_alone_rest.tcl``)
     - 3 after 20 iterations
     - not counted
   * - fresh session, trunk nets with their guides, on the last trial
       (``runs/trials/trunk_alone_fresh.tcl``)
     - 0 after 7 iterations, 27 min
     - 223 of 245, 88.6 um below M5

Without guides the router kept the trunk wires but could not move them: two
of the three markers were spacing markers inside ``clknet_3_3_0_clk_regs``
left from the unfinished trunk pass, and the third a short on M2 between the
line-buffer gate's net ``net59635`` and a signal net. With the guides it
cleared every marker, and 223 trunk nets stayed at 95% or more (224 after
the trunk pass).

The change in the flow
----------------------

From ``ddd89c1`` and ``11efc16`` the detailed route stage routes the trunk nets first and
alone with M2 to M4 blocked outside 0.15 um of their pins
(``flow/trunk_route.tcl``) and then every other net round them; the ECO
repair, whose route takes every net again, does the same in a session of
its own. The trunk nets have no spacing rule. The clock tree stage moves a
tree cell that alone loads a net to about 5 um from the net's driver, so
the six nets between neighbouring cells get upper-layer wire. On the run's
placement it moved the register tree's root buffer, the AXI gate's first
buffer, the two line-buffer macro buffers, ``pclk``'s first root buffer and
the builder's second delay buffer. The route of the other nets reads the
trunk pass's database in a session of its own, with every net's guides.

Trial: group buffers with a narrower output pin
-----------------------------------------------

After the trunk pass most of the wire left below M5 lies along the output
pin of a group buffer. The BUFx12f output pin is 0.64 um wide on M1, its
window then spans about 0.94 um, and the router runs up to 0.5 um of M4 or
M2 along it (``clknet_group_150``: 0.50 um of M4 at the pin of
``clkbuf_group_150``). A group buffer drives four leaf buffers over about
15 um of wire, which a smaller buffer can do. ``runs/trials/trunk_group_buffer.sh``
builds the tree of the flow with another cell for the group buffers, on
the placement of the run at ``11efc16`` (runs/signoff_trunk_first), and
runs the first global route on the tree stage's database (without the
repair stages after it) and the trunk pass:

.. list-table::
   :header-rows: 1

   * - Group buffer (output pin width)
     - Trunk nets at 95% or more after the trunk pass
   * - BUFx12f (0.64 um), the run at ``11efc16``
     - 225 of 245
   * - BUFx8 (0.43 um)
     - 232 of 245
   * - BUFx6f (0.32 um)
     - 234 of 245

With BUFx6f the 11 nets left hold 86.9 to 94.7%. Nine are group nets with
2.0 to 4.1 um of spanning tree a pin (``clknet_group_3`` among them, whose
buffer stands beside one of its leaf buffers), and two are driven by a
BUFx16f with a 0.86 um output pin (``clknet_0_clk`` and the builder's
delay buffer net ``delaynet_0_clk``). The clock slew and insertion delay
of the smaller group buffers have not been timed, and the change is not in
the flow.

In the run at ``11efc16`` (runs/signoff_trunk_first) the own check on the
final database passes 224 of 245 trunk nets, with 98.5% of all trunk wire
on M5 to M7 (114 of 245 and 94.4% in the run at ``2735401``).

Trial: narrower pin windows
---------------------------

Inside the 0.15 um window the router still jogs on M4 along a pin to reach
the M5 track that the rest of the net uses (``clknet_group_100`` with
BUFx6f: 0.47 um of M4 at its buffer's output pin). The trunk pass was run
with narrower windows (``TRUNK_PIN_WINDOW_UM``, 4 threads) on the global
routes of the BUFx6f trial above and, for 0.05 um, on those of the run at
``11efc16``:

.. list-table::
   :header-rows: 1

   * - Window
     - Markers after each iteration of the trunk pass
   * - 0.15 um (the flow)
     - 66, 3, 1, 0
   * - 0.10 um
     - 324, 189, 171, 149, 145, 144 (stopped at the flow's iteration limit)
   * - 0.05 um
     - 5,394, 2,827, 2,573 (stopped by hand; 5,889, 2,916, 2,835 with
       BUFx12f)

At 0.05 um with BUFx6f, the 2,573 markers of the third iteration are mostly M4 spacing (1,447), end-of-line keep-out (495),
end-of-line spacing (318) and shorts (286) against the blockage edges: the
window leaves no room for the M4 enclosures of the via stack. Neither
narrower window converges, so the flow keeps 0.15 um.

Trial: BUFx6f group buffers and cells 10 um from their drivers
--------------------------------------------------------------

From the same placement (the run at ``11efc16``), the clock tree stage
with BUFx6f group buffers (``CTS_GROUP_BUFFER``) and with a tree cell that
alone loads a net moved about 10 um from that net's driver, or to the
centre of its own loads where they are nearer (``CTS_MIN_TRUNK_UM`` 10,
was 5), then the setup and hold repair after the tree, both global route
stages and the trunk pass of the flow, at 4 threads (6 for the trunk
pass). Against the same stages of the run at ``3fafd59`` (runs/signoff_head):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``3fafd59``
     - trial
   * - setup WNS, second global routes, SS
     - +3.9 ps
     - +11.1 ps
   * - hold worst, second global routes
     - +6.9 ps
     - +11.1 ps
   * - slew misses, second global routes
     - 40
     - 34
   * - register tree / gated registers, mean at SS (second global routes)
     - 330.1 / 321.1 ps
     - 326.3 / 328.3 ps
   * - the same at FF
     - 204.3 / 200.7 ps
     - 199.5 / 201.9 ps
   * - macro clock pins, mean at SS
     - 347.9 ps
     - 340.8 ps
   * - hold buffers, tree stage and global route stage
     - 4,146 and 2,624
     - 5,048 and 2,223
   * - worst clock-pin slew, first global routes
     - 81.2 ps (``clkbuf_macro_6/A``)
     - 71.8 ps (``clkbuf_macro_6/A``)
   * - trunk pass markers
     - 74, 3, 1, 0
     - 80, 2, 1, 0
   * - trunk nets at 95% after the trunk pass
     - 225 of 245
     - 230 of 245

The slew figure is the largest slew on any input pin of a clock net with
the first global routes' parasitics, before the repair stage that fixes
it. In the trial every net left under 95% is a group net (87.1 to 94.9%,
4.4 to 12.6 um); ``delaynet_0_clk`` and ``clknet_0_clk`` pass. The flow
takes both changes from the next commit.

Coupling onto the trunk without the double-spacing rule
-------------------------------------------------------

The trunk nets lost their rule of twice the minimum spacing with the trunk
pass (``11efc16``). ``runs/trials/trunk_coupling.py`` sums the ground and
coupling capacitance of the 245 trunk nets in the sign-off's extracted
SPEF and divides it by their routed wire from the own check's list:

.. list-table::
   :header-rows: 1

   * - Run
     - Trunk wire
     - Ground
     - Coupling
     - Coupling share
     - Coupling a micron
   * - ``2735401`` (rule, 94.4% on M5 to M7), runs/signoff_long_nets
     - 6,091.8 um
     - 595.2 fF
     - 163.2 fF
     - 21.5%
     - 0.0268 fF
   * - ``11efc16`` (no rule, 98.5% on M5 to M7), runs/signoff_trunk_first
     - 6,167.3 um
     - 582.3 fF
     - 291.5 fF
     - 33.4%
     - 0.0473 fF

The SS and FF SPEF give the same sums. Without the rule the trunk carries
77% more coupling capacitance a micron, 128 fF more in all, and its total
capacitance is 15% higher. The sign-off's clock slew, skew and hold pass
on these wires, but no crosstalk delay or noise analysis was run on the
clock, so the effect of an aggressor switching beside a trunk wire is not
known. runs/clock_coupling bounds it: with the clock's coupling counted
at 0.5 on early and 1.5 on late paths, hold at FF keeps +1.8 ps with the
rule and fails by 10.2 ps on 128 register endpoints without it.

In the full run at ``aa55982``/``fa4cdaf`` with both changes
(runs/signoff_group6) the own check on the final database passes 229 of
245 trunk nets (98.5% of 6,161 um on M5 to M7); 230 did after the trunk
pass. The net lost is ``clknet_3_3_0_clk_regs``, which the last ECO stage
routes again without the trunk pass.

Trial: the double-spacing rule ahead of the trunk pass
------------------------------------------------------

``runs/trials/trunk_spacing_rule.tcl`` gives the 245 trunk nets of the
global routes of the run at ``fa4cdaf`` (``5_1_grt.odb``,
runs/signoff_group6) the rule of twice the minimum spacing on M5 to M7,
and the flow's trunk pass (``flow/trunk_route.tcl``, 3 threads) then routes
them on that database. The pass's markers fell 121, 38, 16, 6, 6, 0 over
its iterations. 228 of 245 trunk nets keep 95% of their wire on M5 to M7
(230 in the same pass without the rule), and 98.6% of the 6,201.8 um of
trunk wire is there. The 17 nets that fail are group nets; the lowest,
``clknet_group_153``, keeps 87.7%. The rule costs two nets and keeps the
trunk's coupling at the level of runs/signoff_long_nets, which
runs/clock_coupling shows to matter for hold at FF. The flow with the rule
(``fbf78cb``, on a branch of its own) was stopped in its ECO repair
stage (runs/signoff_trunk_spacing): there, with the rule in the global
route stage, 227 of 245 trunk nets passed after the trunk pass and 226
after the detailed route.

Trial: M2 to M4 open only at the stored access points
-----------------------------------------------------

The nets that fail after the trunk pass have their wire below M5 along
their buffers' pins, inside the 0.15 um windows that the pass leaves open
on M2 to M4. ``runs/trials/trunk_access_points.py`` writes the stored
access point of each pin of the 15 such nets of the run at ``fa4cdaf``
(53 pins; the points are stored from the instance's location, with no
orientation transform, and each one lies inside its pin), and
``runs/trials/trunk_fix.tcl`` removes these nets' wires from
``5_2_route_trunk.odb`` and routes them again with M2 to M4 open only in a
box round each access point: ``FIX_ALONG_UM`` along the layer's direction
and ``FIX_ACROSS_UM`` across it. The wires of the other 230 trunk nets
stay. Its search for the trunk nets and its blockage code repeat those of
``flow/trunk_route.tcl``.

With 0.075 um along and 0.15 um across, the markers went 238, 249, 272,
201, 165 and 162 when the iteration limit stopped the route, so it does
not converge. The markers are mostly metal spacing (84), shorts (50),
end-of-line keep-out (18) and end-of-line spacing (10) between these nets'
wires and the edges of the blockages, with a few on the stubs of passing
clock nets (``clknet_5_17_0``, ``clknet_5_23_0``). A box that is narrower
than a wire's end-of-line keep-out leaves the router no legal way into the
pin, as with the narrower windows above. A trial with 0.12 um along was
stopped at 69 markers after its first iteration, before it ended; its
result is not known.
