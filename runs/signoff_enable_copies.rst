Run at 6c02610: the clock gates' own copy of their enable, and a path ECO
=========================================================================

The layout of the RTL of ``588dd09`` from the run at ``e2497cd``
(runs/signoff_clock_gates), taken through the path ECO stages of
``d91ee5c`` on its routed database. The build folder was a copy of that
run's, so every stage up to the last threshold-voltage swaps
(``5_6_eco_swaps.odb``) is that run's database, with its stamps. The new
stages ran with ``make do-eco-paths ROUTE_THREADS=13``, then ``make
do-final`` and ``make do-views``, and the sign-off was one ``make
do-signoff SIGNOFF_ARGS=--record ROUTE_THREADS=13`` in a checkout of
``6c02610``, from 03:54 while the views were written. Between ``e2497cd``
and ``6c02610`` the only change to a design file is a comment in
``rtl/l1d_apb_slave.sv``, and the testbench gained the ``store_streams``
run (runs/store_streams), which the sign-off does not run.

Cause
-----

The run at ``e2497cd`` missed setup by 22.0 ps at SS on the enables of
the miss-path and line-buffer clock gates. The enable is ``status_awake``,
which the status logic at the APB pins also reads. The placer had put the
signal's last four gates (``_076560_``, ``_076577_``, ``_076578_``,
``_076579_``) beside that logic at about (45, 141), 130 to 170 um from
the clock gates at (128, 46) and (152, 64). The enable ran from the fill
logic at (107, 10) up to them and back down through six buffers, which
took 186 ps (probe of the routed database)::

   1097.6 _076579_/Y        (43.4,141.2) INVx4_ASAP7_75t_SL
   1127.7 place76964/Y      (49.6,139.9) BUFx24_ASAP7_75t_SL
   1154.2 wire106252/Y      (53.6,128.5) BUFx10_ASAP7_75t_SL
   1193.5 place76963/Y      (67.2,83.2)  BUFx12f_ASAP7_75t_SL
   1232.0 place76962/Y      (98.8,64.0)  BUFx12f_ASAP7_75t_SL
   1257.8 wire101036/Y      (124.8,64.3) BUFx12f_ASAP7_75t_SL
   1280.7 wire101035/Y      (128.0,57.0) BUFx6f_ASAP7_75t_SL
   1284.0 u_core.u_gate_buffer_write.u_icg/ENA (127.9,45.9)   -22.0 ps

Fix
---

``flow/eco_paths.tcl`` runs after the last swaps. A clock gate whose
enable has less than 20 ps of setup gets a copy of the gates of its enable
that lie more than 80 um from it, placed at the median of their inputs and
the clock gates, and the buffers that then drive nothing are removed. Here
the four gates were copied to (120.2, 64.4) for all four register and
line-buffer gates, the status logic kept the originals, and four of the
six buffers went. Slew, setup (20 ps margin) and hold (10 ps) are then
repaired on the extracted wires, with the changed nets on placement
estimates. A register left under 10 ps of setup gets a ``BUFx4`` on its
clock pin where its launch and hold slack allow: ``ready_q``, at +6.0 ps
after the repair with 261 ps after it and 28 ps of hold, which the buffer
clocks 30 ps later at SS. The changes are written out and made on a fresh
copy of the routed database (``flow/eco_paths_apply.tcl``), where only the
changed nets lose their wires, and those nets alone are routed again. The
stage runs twice, the second pass on the routes of the first.

Timing on the flow's extraction at SS (the stage reports
``5_7_eco_paths_reroute.txt`` and ``5_8_eco_paths2_reroute.txt``):

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Step
     - Setup WNS
     - Slew misses
   * - routed database of ``e2497cd``, after its swaps
     - -22.0 ps
     - 2
   * - first pass, enable copies
     - -12.1 ps (``ready_q``)
     - 2
   * - first pass, slew fixes and setup repair
     - +6.0 ps
     - 0
   * - first pass, clock delay of ``ready_q``, hold repair
     - +17.9 ps, hold +10.1 ps
     - 0
   * - first pass routed (313 nets, 1,293 s)
     - +8.5 ps
     - 3
   * - second pass, slew fixes and setup repair
     - +21.1 ps
     - 0
   * - second pass routed (29 nets, 787 s), last ECO stage and swaps
     - +17.9 ps
     - 0

The first pass added 105 cells (the four copies, 16 slew buffers, 29 setup
buffers, two gates cloned by the setup repair, 57 hold buffers and the
clock delay buffer, less the four removed buffers) and resized 333 cells,
278 of them threshold-voltage swaps. The second
added five and resized 24. The last ECO stage and the swaps after it found
nothing to do.

Four tries of the stage failed before this one, and each fix is in the
flow: a database written from the session that had run the extractor gave
the router 1.56 million violations on its first pass; the changes made by
odb alone, without the incremental global route, left 17 nets without
guides unrouted; threshold-voltage swaps under the incremental route took
the wires off 590 nets; and the copies' side inputs, timed on their old
short wires, came out of the route at up to 219 ps of slew. A one-pass
version then left three loads of one buffer at 73.7 ps, and the slew fix
of the last ECO stage put a buffer into that net for -9.0 ps of setup.

Sign-off
--------

Sign-off's own lines (``build/signoff_full``, 03:54 to 04:42)::

   SIGNOFF PASS l1d: 28 passed; not applicable: frozen, antenna, rebuilt,
     levels, faults, record
   pass setup/func/SS: 0.017599 ns (at least 0), axi_wready to
     axi_wdata[5]$_DFFE_PP_/D
   pass hold/func/FF: 0.010346 ns (at least 0),
     u_core.data_row[796]$_DFFE_PP_/QN to
     u_core.u_store_buffer.image[4][54]$_DFFE_PP_/SI
   pass slew/func/SS: 0 pins over; worst _125984_/A1 0.06964 ns (at most 0.07)
   pass port_skew/func/SS/clk: 0.045891 ns (at most 0.0588),
     axi_wdata[121]$_DFFE_PP_/CLK at 0.3633, mean 0.3174
   pass routing rules: 0 violations

The worst paths are in ``runs/signoff_enable_copies_paths.txt``
(``scripts/paths_excerpt.py``), and the figures in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run at ``e2497cd``
     - This run
   * - setup at SS, TT, FF
     - -22.0, +128.6, +200.6 ps
     - +17.6, +144.5, +211.6 ps
   * - hold at SS, TT, FF
     - +13.2, +4.1, -2.0 ps
     - +25.7, +16.4, +10.3 ps
   * - data pins over 70 ps at SS
     - 2
     - 0 (worst 69.6 ps)
   * - router markers
     - 1
     - 0
   * - port skew of ``clk`` at SS
     - 46.2 ps
     - 45.9 ps
   * - power at TT, IR drop VSS and VDD
     - 62.09 mW, 1.11%, 0.73%
     - 62.11 mW, 1.11%, 0.73%
   * - placed cells, SLVT share
     - 103,145, 4.4%
     - 103,255, 4.7%

Own checks in the same ``make do-signoff``: the floorplan check 161 of
161, scan 16 of 16 chains (10,402 scan flops), SLVT 4.7%, and the port and
clock pin check with no failure (the clock pin transition at SS, 45.0 ps,
no longer reads over 45 ps). The trunk check fails on 33 of 273 non-leaf
nets, one more net than before: the leaf net of ``ready_q``'s clock now
drives the delay buffer, so the check counts it as a non-leaf net, and it
has none of its 48.6 um on M5 to M7.

Not run or not checked
----------------------

* The whole layout was not rebuilt in one run from a clean clone. Its
  stages up to the swaps after the last ECO stage are those of the run at
  ``e2497cd``.
* No crosstalk analysis was run. The coupling bound of runs/clock_coupling
  (section The head layout), taken afterwards on this run's SPEF, fails at
  half the Miller bound by 21.4 ps of setup at SS and 18.4 ps of hold at
  FF.
* ``ECO_PATHS_SKEW_PS`` (15 ps) is the delay that the clock delay's launch
  and hold tests assume. The buffer gave 30 ps at SS. ``ready_q`` kept
  28 ps of hold before the hold repair, which ran after the delay.
* The last ECO stage and the swaps after the second pass found nothing to
  change, so on this run they are not exercised.
* The enable copy's walk is judged by distance alone (80 um, at most eight
  gates). Only one cone met it here.
