Run at 83e6b5f: the head flow, uninterrupted
============================================

``make signoff SIGNOFF_ARGS=--record`` from a clean clone of ``83e6b5f``
with an empty build folder, from 12:26 to 18:36 (15 cores; 12 threads for
routing, 8 for the sign-off, 4 for the other stages; the run of
runs/signoff_trunk_spacing shared the cores until 16:05). The RTL and the
flow of ``83e6b5f`` are those of ``fa4cdaf``; the commits between them add
records only. It is the first uninterrupted run of the head flow: BUFx6f
group buffers, tree cells about 10 um from their drivers, the clock trunk
routed first, and a last ECO stage whose route, when it stops on a pin
without an access point (DRT-1231), routes that pin's net again and tries
once more (``flow/eco_reroute_route.sh``). The run of runs/signoff_group6
had reached the same result only by being taken on twice from that stage.

Sign-off's own lines::

   PASS  lock, size, design, structure, bench, coverage, placement, equiv,
         crossings, gatesim, grid, lvs, parasitics, electrical, slack,
         corners, power, mutants, rtl, drc, clocks, constrained,
         exceptions, sdc, macros, ir, routing, goals
   SIGNOFF PASS l1d: 28 passed; not applicable: frozen, antenna, rebuilt,
         levels, faults, record

The last ECO stage
------------------

The last ECO stage inserted two BUFx6f buffers and moved the clock buffer
``clkbuf_5_15_0_clk_regs``, and routed the six nets of those cells. Its
route stopped twice with DRT-1231, first on the scan-enable pin of
``u_core.u_lookup.s2_wdata[18]$_SDFFCE_PP0P_`` (net ``net58345``) and
then on the scan-in pin of ``u_core.u_store_buffer.image[0][159]$_DFFE_PP_``
(net ``_002151_``); neither pin is on a changed net. The stage removed each
of these nets' wire and routed again, and its third route ended with 0
markers (51, 2, 1, 0 by iteration). These are the same two pins as in
runs/signoff_group6, where the stage stopped on each of them and was taken
on from there; here the retry of ``fa4cdaf`` did it inside the run, in
2,710 s for the whole stage.

Figures
-------

Every stage up to the last ECO stage gave the same report lines as the run
of runs/signoff_group6, as the fixed thread counts make them:

.. list-table::
   :header-rows: 1

   * - Figure
     - this run
   * - second global routes: setup, hold (SS)
     - +11.1 ps, +11.1 ps
   * - trunk pass markers; trunk nets at 95% after it
     - 80, 2, 1, 0; 230 of 245
   * - detailed route of the rest: markers by iteration
     - 29,842, 3,790, 2,478, 86, 13, 12, 10, 10, 0
   * - ECO swaps: extracted setup, slew misses
     - +20.1 ps, 66
   * - ECO repair: cells, nets routed again; after its route
     - 819, 1,578; setup +3.0 ps, 7 slew misses
   * - last ECO stage: after its route
     - setup +3.4 ps, 0 slew misses
   * - swap stage
     - no swap needed; +3.4 ps
   * - setup at SS, TT, FF (sign-off)
     - +3.4, +161.6, +215.6 ps (``setup_slack_func_*_ns``; worst at SS
       ``u_core.query_set[10]`` to ``u_core.u_lookup.line_dirty[25][2]``,
       at TT and FF the output port ``axi_rready``). An earlier version of
       this row gave +164.6 and +236.5 ps, the worst slack at a register
       endpoint at TT and FF, which are not the command's figures.
   * - hold at SS, TT, FF (sign-off)
     - +24.8, +14.2, +9.0 ps
   * - data pins over 70 ps (worst, SS)
     - 0 (68.3 ps, ``u_core.u_sleep_ctrl.idle_cycles[3]`` SE)
   * - clock slew, port-register skew at SS (sign-off ``clocks``)
     - 39.2 ps; ``clk`` 28.3 ps (at most 58.8 ps), ``pclk`` 33.7 ps (at
       most 500 ps)
   * - IR drop (VSS, VDD), power
     - 1.50%, 0.98%, 63.1 mW
   * - cells, wire
     - 99,103, 701,753 um
   * - trunk nets at 95% on M5 to M7 (own check)
     - 229 of 245, 98.5% of 6,161.1 um
   * - sign-off
     - SIGNOFF PASS, uninterrupted

The record that the sign-off wrote (``runs/signoff.csv``) is byte for byte
the one of runs/signoff_group6, and the worst-path excerpt
(``signoff_eco_retry_paths.txt``) equals that run's but for its header, so
the sign-off figures above are read from that run's record and equal it.

Stage times: synthesis to legal placement 1,047 s, clock tree stages
1,217 s, global route stages 1,900 s, detailed route 4,979 s, ECO swaps
239 s, ECO repair 4,689 s, last ECO stage 2,710 s, swap stage 197 s, fill,
GDS and views 2,025 s, sign-off 3,224 s. Until 16:05 the stopped run
shared the cores; its detailed route ran beside this run's detailed route
and ECO repair, which took about 2.5 and 1.8 times as long as in
runs/signoff_head.

Own checks (``make do-own-checks``, beside the sign-off): SLVT 3.5% of
99,103 cells, pass; port registers and clock pins 0 failures, pass (setup
+3.4 ps, hold +5.6 ps in the check's own timing); scan shift 16 of 16
chains through 9,648 scan flops in 703 shift cycles, pass; four-state
simulation 187 samples of 9 control outputs, pass; Liberty views 8 of 8
arcs at SS, TT and FF, pass; floorplan 162 of 162, pass; trunk share 229
of 245, fail. The make target therefore ends with an error (exit 2) after
the sign-off's PASS.

What is left
------------

* Clock trunk share: 16 of 245 trunk nets under 95% (pending row). 15 are
  group nets of 4.4 to 12.6 um (87.1 to 94.9%) with their wire below M5 at
  their pins, inside the trunk pass's 0.15 um windows; the sixteenth,
  ``clknet_3_3_0_clk_regs``, feeds the clock buffer that the last ECO stage
  moves and routes without the trunk pass. After the ECO repair stage's
  own trunk pass and route, 230 of 245 pass.
* The trunk carries no spacing rule; the clock's coupling is bounded in
  runs/clock_coupling and not analysed with timing windows.
* Why the router finds no access point for pins whose nets kept their
  wires is not known; the stage routes such nets again.
* The last ECO stage still stops with an error if a clock gate drives a
  slow clock net; none did.
