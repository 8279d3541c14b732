Flow bring-up, synthesis to placement
=====================================

These runs shook out the stages from synthesis to detailed placement, first
on a scratch netlist of the top's ports, the eight macros and about 12,000
cells (kept out of the repository), then on the full RTL of commit
``cff4a51``. Each problem below was fixed in the scripts of commit
``f79dab7``.

Power grid
----------

With M8 straps in the core grid the grid generator stopped::

    [WARNING PDN-0178] Remaining channel (1.0800, 2.9610) - (100.5480, 10.5390) on M2 for nets: VDD, VSS
    [ERROR PDN-0179] Unable to repair all channels.

M8 runs in the same direction as the M1/M2 rails, so a 1.6 um M8 strap lies
over three or four rails along their whole length and the via stack from a
rail of the other supply to M9 has nowhere to land. The core grid is now the
rails plus 1.6 um M9 straps at an 8 um pitch with stacks from M2 to M9; M8
straps are kept in the macro grid, over the macros, where no rails lie
beneath. An M9 pitch of 21.6 um left the 8.36 um wide line-buffer macros
without a strap (PDN-0233), which the 8 um pitch cures.

With the outline of the pipelined core (commit ``7dd084d``) the CI run's flow
checks failed::

    [WARNING PSM-0039] Unconnected instance u_core.u_line_buffer.u_macro_high/VSS at location (125.842um, 15.024um).
    [ERROR PSM-0069] Check connectivity failed on VSS.

The outline had shrunk by 1.4 um, which moved the line-buffer pair 0.7 um
against the M9 strap pitch, and every stack to the M4 supply pins of the east
macro was dropped. The pair's shared edge is now set 0.716 um short of a VDD
strap (commit ``eecf36c``), the geometry of the run that passed, and both
supplies connect again on the same outline.

Synthesis
---------

Yosys's resource sharing sat over two minutes on one read port of the lookup
(``Analyzing resource sharing options for ... $memrd_v2``). Synthesis runs
with ``-noshare`` and then takes 130 to 200 s for about 68,000 cells.

Placement
---------

Detailed placement failed on 17 port buffers of north pins that stood over
data macros with no row in reach (``DPL-0036``). The north pins now sit over
the two channels, and ``clk`` at the middle of the edge.

Timing-driven global placement stalled twice: over ten minutes in
``Rebuffer::fullyRebuffer`` on ABC's buffer trees, and in ``ReduceToPi`` on a
``scan_en`` net of 9,681 loads. The flow now removes ABC's buffers before
placement (7,530 of them), makes one timing-driven pass at 40% overflow, and
joins the scan enables only at the stitch, through one ``BUFx4`` per chain.

=====================================================  ===============
global placement variant (67,886 cells, 4 threads)     time
=====================================================  ===============
plain, no timing                                        49 s
timing-driven, default, ABC buffers kept                stopped at 13 min
timing-driven, ABC buffers removed, one pass            5.5 min
=====================================================  ===============

Repair and checks
-----------------

The flow checks caught 11,276 cells added by placement repair with no supply
connection (``PSM-0069``), so every stage that adds cells ends with
``global_connect``. They also caught an unconstrained endpoint on the
``presetn`` synchroniser, since ``presetn`` had no input delay for its bound to
start from; both resets now have an input delay of 0 on their own clock and
the one-period bound. The early sign-off then passed its five checks.

Not checked in these runs: hold after the clock tree, IR drop and DRC of the
grid, and the crossings check, which needs the final netlist.
