==============================
Blantyre-L1D integration notes
==============================

``l1d`` is hardened as one flat block with its pins on all four edges: the
core's request port on the west, load data toward the register files on the
east, the AXI4 master on the south, and APB, scan, clocks and resets on the
north. These notes give what the chip needs to place, connect, time and
program it. The port protocols are in "Blantyre-L1D interface".

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 20 20 46

   * - Pin
     - ``func``
     - ``shift``
     - Notes
   * - ``clk``
     - 850 MHz
     - 100 MHz
     - Middle of the north edge. Drives every register but the APB domain.
   * - ``pclk``
     - 100 MHz
     - 100 MHz
     - Asynchronous to ``clk`` in ``func``. Drives the APB domain and scan
       chain 15.

Insertion delay from the clock pin to the port registers, mean (and range)
of the clock arrival, from the own check ``make do-check-port-skew`` on the
final database of the run at ``83e6b5f`` (runs/signoff_eco_retry, whose
databases the release run of 1.1 in runs/signoff_release_1_1 equals), with
the sign-off's derates and the extracted parasitics:

.. list-table::
   :header-rows: 1
   :widths: 16 14 10 30 30

   * - Registers
     - Clock
     - Count
     - SS (ps)
     - FF (ps)
   * - west inputs (``req_*``)
     - ``clk``
     - 343
     - 318.5 (307.3 to 323.0)
     - 188.3 (181.0 to 191.5)
   * - west output (``req_ready``)
     - ``clk``
     - 2
     - 317.8 (314.6 to 321.1)
     - 187.3 (185.4 to 189.2)
   * - east outputs (``rsp_*``)
     - ``clk``
     - 264
     - 306.7 (302.9 to 312.8)
     - 180.9 (178.7 to 184.4)
   * - south inputs (``axi_*``)
     - ``clk``
     - 621
     - 328.1 (311.3 to 342.3)
     - 195.7 (185.3 to 206.9)
   * - south outputs (``axi_*``)
     - ``clk``
     - 209
     - 325.1 (319.2 to 340.1)
     - 193.3 (189.2 to 204.5)
   * - north inputs (``apb_*``)
     - ``pclk``
     - 66
     - 192.8 (160.5 to 212.2)
     - 113.8 (94.5 to 129.7)
   * - north outputs (``apb_*``)
     - ``pclk``
     - 34
     - 195.5 (192.9 to 197.7)
     - 115.0 (113.2 to 116.3)
   * - every register
     - ``clk``
     - 9,561
     - 314.7 (297.9 to 343.3)
     - 186.3 (175.7 to 209.6)
   * - every register
     - ``pclk``
     - 93
     - 194.2 (160.5 to 212.2)
     - 114.6 (94.5 to 129.7)

The macros' clock pins are not in these figures. In the same run
(runs/signoff_eco_retry_macros.txt, ``make macro-paths``) the data and tag
macros arrived -11.4 to +16.4 ps against the registers' mean at SS and the
line-buffer halves +27.6 to +38.2 ps, so none is clocked early. Figures
that rest on the macros' typical-only models are estimates.

No crosstalk analysis with timing windows was run on this release, and the
``clk`` trunk on M5 to M7 has no double-spacing rule. The timer takes each
extracted coupling capacitance as one to ground at its nominal value, so
the sign-off's slacks assume quiet neighbours on average. As a bound,
runs/clock_coupling scaled the coupling capacitance of every clock net by
0.5 on early and 1.5 on late paths on the final database of the flow of
``fa4cdaf``, which is the flow of this release: setup at SS then fails by
14.6 ps and hold at FF by 10.2 ps on 128 register endpoints. The margin of
the block against clock crosstalk is therefore not known, and the chip
must route no aggressor over the block, on M9 included (see Power for the
keep-outs).

The block's port budgets count from the mean arrival of its own clock at its
port registers, so the chip times a path to or from the block with the
insertion delay that the Liberty model carries. The two clocks need no phase
relation. ``clk`` must keep running while either reset is asserted, and while
software programs the configuration registers or reads STATUS and the
counters, because those accesses cross into the ``clk`` domain.

Resets and their order
======================

Both resets are active low, asserted asynchronously and released through
synchronisers inside the block. They may be asserted in any order and each may
be asserted alone.

#. At power-up, assert ``rst_n`` and ``presetn`` and start both clocks.
#. Hold ``presetn`` for at least one ``pclk`` period and ``rst_n`` for at
   least one ``clk`` period, with the clocks running.
#. Release them in any order. The block raises ``req_ready`` and completes APB
   accesses a few cycles after each release. A read of STATUS or a counter
   may still fail with ``apb_pslverr`` for up to four ``pclk`` cycles after
   ``rst_n`` is released, so software that reads them first thing retries.

``rst_n`` alone empties the cache and loses its dirty data, and keeps the APB
registers, which can still be written while it is asserted. ``presetn`` alone
returns the registers to their defaults and lets the cache run on.
``apb_pready`` falls at the first ``pclk`` edge after ``presetn`` asserts, not
at once, so an access that was completing in that cycle still completes. The
table of "Blantyre-L1D interface", section Resets, has the details.

The AXI fabric port must be reset together with ``rst_n``. The block drops
its AXI valid and ready outputs as soon as ``rst_n`` asserts and forgets every
transaction in flight, so a fabric that kept them would later return R or B
beats with IDs that the block no longer knows.

Port budgets, drive and load
============================

Each budget is the part of the clock period left outside the block, counted
from the mean clock arrival at the port registers. Every port has a buffer
inside the block.

.. list-table::
   :header-rows: 1
   :widths: 14 30 14 14 28

   * - Edge
     - Ports
     - Clock
     - Outside
     - Assumed at the pin
   * - West
     - ``req_*`` inputs
     - ``clk``
     - 530 ps
     - driven by ``BUFx4_ASAP7_75t_R``
   * - West
     - ``req_ready``
     - ``clk``
     - 470 ps
     - 4 fF load
   * - East
     - ``rsp_*``
     - ``clk``
     - 470 ps
     - 4 fF load
   * - South
     - ``axi_*`` inputs and outputs
     - ``clk``
     - 640 ps
     - as above
   * - North
     - ``apb_*`` inputs and outputs
     - ``pclk``
     - 5 ns
     - as above
   * - North
     - ``scan_*``
     - chain's clock
     - half the period
     - as above
   * - North
     - ``rst_n``, ``presetn``
     - async
     - none
     - as above

The outside budget covers the chip's wire and the far register's own timing.
A load above 4 fF or a driver weaker than ``BUFx4_ASAP7_75t_R`` must be
buffered at the chip level next to the pin. Hold is met inside the block with
zero outside delay.

With ``scan_mode`` at 0, ``rst_n`` reaches ``req_ready`` and the AXI valid
and ready outputs only through the clear of its synchroniser on ``clk``. It
reaches ``apb_pslverr`` and ``apb_prdata`` only through the clear of its
synchroniser on ``pclk``, so that a STATUS or counter read that completes
while the core is in reset fails with zero data. Each path is timed in two
parts. The path from ``rst_n`` to the clear pins is bounded by 1.176 ns. From
the synchroniser's output, the path to the pins is a ``clk`` path under the
port's outside budget or a ``pclk`` path under the APB output budget. Because
the timer does not follow a clear through its flop, no check covers the whole
path, and no figure is given for the delay from the assertion to the pins. A
reset that asserts shortly before a sampling edge may therefore be missed at
that edge, and an APB read that completes there may return some bits of
``apb_prdata`` already at 0.
``presetn`` has no combinational path to any output.

The request flops load at every ``clk`` edge at which ``req_ready`` is high,
whether ``req_valid`` is high or not, so that the late ``req_valid`` drives
only the valid bit. The core should therefore hold ``req_*`` steady while
``req_valid`` is low. With random values there, the bench's sleep run toggled
about 150 request flops a cycle in an idle cache, and the idle macro address
pins follow them (their enables stay low).

The R beat registers likewise load ``axi_rid``, ``axi_rdata`` and
``axi_rresp`` at every edge at which they are free, so the interconnect
should hold the R channel steady while ``axi_rvalid`` is low. The beat
registers sit behind the miss-path clock gate, so they follow the pins only
while the miss path is awake.

Power
=====

The block has one supply, ``VDD`` with ``VSS``, on M9 pins over its own
grid (M1 and M2 rails, M9 straps, two-cut via stacks between them), and the
chip grid connects to these pins. Signals inside use M1 to M7; M8 is left
empty and the grid takes M9, so the chip should route no signal over the
block. The static drop inside the block stays within 3% of
the supply, counted from its M9 pins at the workload's power, so the chip grid
above them must meet its own share on top of it. The power run's figure and
the measured drop are in the run records.

In the run at ``83e6b5f`` (runs/signoff_eco_retry) the sign-off's power run
gave 63.1 mW at TT on the workload test, and its static drop was 0.98% on
VDD (6.89 mV) and 1.50% on VSS (10.5 mV), both worst at the upper
line-buffer macro in the south centre. The block therefore takes about half
of its 3% and leaves the chip grid the rest.

The 63.1 mW is the sum of the report's groups (clock 6.0, sequential 8.7,
combinational 9.0 and macro 39.5 mW). Its internal, switching and leakage
figures add up to 42.1 mW (32.5, 8.4 and 1.2 mW), and so does its
per-instance table, in which the eight macros take 18.5 mW (2.45 to 2.49
mW for a data way, 2.43 to 2.44 mW for a tag macro, 1.86 mW for a
line-buffer half). The 21.0 mW between the two totals lies entirely in the
macro group, which reads 39.5 mW against the 18.5 mW of its instances. We
read these figures from that run's power report and table. The cause
inside the sign-off's power run was not traced, so the chip budget should
carry 63.1 mW until it is. All of them rest on the macros' typical-only
models and the internal power that those models state, so they are
estimates.

Keep-outs: the standard-cell rows stop 1.0 um (the macro halo) short of
every macro, and the LEF abstract obstructs M1 to M8 over the whole block,
so the chip places nothing inside the outline. The abstract leaves M9 open
between the supply straps (1.6 um straps on an 8 um pitch, so 6.4 um
channels over the whole outline), so the chip must keep its own signals off
M9 over the block.

Hand-off views
==============

``make views`` writes the views from the final routed database
(``build/flow/results/6_final.odb``) into ``build/flow/results/``. None of
them is committed.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - View
     - File
     - Content
   * - GDS
     - ``6_final.gds``
     - Full layout with fill, the cells' and macros' layouts merged, for chip
       DRC and LVS. The final stage writes it.
   * - LEF
     - ``l1d.lef``
     - Abstract of 242.730 x 162.540 um. Signal pins lie on their edges, on M4
       (west and east) and M5 (north and south), ``VDD`` and ``VSS`` on M9.
       M1 to M8 are obstructed over the whole block. M9 is left open, because
       it holds only the supply pins and the chip grid must land on them.
   * - Netlist
     - ``l1d.v``, ``l1d_pg.v``
     - Final netlist with scan flops and chains, without and with the supply
       pins of every cell.
   * - Liberty
     - ``l1d_slow.lib``, ``l1d_typical.lib``, ``l1d_fast.lib``
     - Timing models at SS, TT and FF (see below).
   * - SPEF
     - ``l1d_slow.spef``, ``l1d_typical.spef``, ``l1d_fast.spef``
     - Parasitics extracted from the final layout in each corner's session.
       ASAP7 has one set of extraction rules, so the three files hold the
       same values.
   * - SDC
     - ``l1d_func.sdc``, ``l1d_shift.sdc``
     - The constraints of each mode as the sign-off reads them, with
       propagated clocks, the port budgets counted from the register nearest
       the mean clock arrival at all three corners, and the derates.
   * - Trunk shares
     - ``l1d_trunk.txt``
     - Share of the wire of every clock net above the leaf level on M5 to M7,
       lowest first. The trunk check judges it against 95%.

Liberty models
--------------

Each model is written in a session with its corner alone, because with
several corners loaded the fast model gets the slow clock-to-output. The
port drivers of the constraints are left out, since the model would count
the clock port's driver into every arc. Inputs are therefore timed at an
ideal transition, and the setup and hold constraints are single values.

The block signs off with these derates, all set in the constraints:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Applies to
     - Late
     - Early
   * - Cell delays (5% OCV and 6% aging)
     - 1.113
     - 0.95
   * - Net delays (5% OCV)
     - 1.05
     - 0.95
   * - Macro delays (typical-only view, 10% for the corner on top)
     - 1.166
     - 0.90

``write_timing_model`` leaves every derate out. A model written with the
derates and one written without them came out identical, so
``flow/write_views.tcl`` times each arc again with the derates and replaces
the timer's values. Each model holds:

.. list-table::
   :header-rows: 1
   :widths: 16 22 20 20 22

   * - Model
     - Conditions
     - Setup constraints
     - Hold constraints
     - Clock-to-output
   * - ``l1d_slow.lib``
     - SS 0.63 V 100 C
     - late data, early clock
     - early data, late clock
     - late
   * - ``l1d_typical.lib``
     - TT 0.70 V 25 C
     - late data, early clock
     - early data, late clock
     - late
   * - ``l1d_fast.lib``
     - FF 0.77 V 0 C
     - late data, early clock
     - early data, late clock
     - early

The clock-to-output tables are exact at the 4 fF of the port budgets, and
their slope over load is scaled by the cell derate. The clock tree path arcs
(insertion delay) are the timer's own, without derates. No arc holds clock
uncertainty. The chip applies its own at the block's clock pins, at least the
35 ps for setup and 8 ps for hold with which the block signs off. Each file
begins with a comment that lists the derates and uncertainty as read. Figures
that rest on the macros' typical-only view are estimates.

``make do-check-liberty`` compares each model with the block's own timing at
its corner, read from the netlist and that corner's SPEF. It takes the setup
and hold constraints of ``req_valid`` (west), ``apb_psel`` (north) and
``axi_rvalid`` (south), and the clock-to-output of ``rsp_valid`` (east) and
``axi_arvalid`` (south), and fails on any arc that differs by more than
2 ps, or by more than 1% where that is larger.
``make check-liberty-underated`` writes the timer's own model at SS and
passes only if the check refuses it.

What the sign-off ran and what it did not
=========================================

From the sign-off's notes in the run at ``83e6b5f``
(runs/signoff_eco_retry):

- DRC ran the deck on 85 of the die's 425 windows, drawn by the check.
  The other windows were not checked in that run. Markers of the 16 rules
  that stock blocks also break (39,738) are not judged.
- LVS: the kit has no LVS deck. The GDS's metal and vias were traced to
  the cells' pins and compared with the netlist's connections, and no
  device was extracted. The macros are black boxes taken as their LEF pins.
- Antenna: the kit has no antenna rules, so none were checked.
- Timing: the macros have typical-only timing models, so every path that
  touches a macro is an estimate at SS and FF (the 1.10 corner factor is
  in the macro derate). One set of extraction rules serves both corners.
  No crosstalk analysis was run (see Clocks).
- Power and IR drop are static, with glitch power left out, and the
  macros' power is what their models state, so both are estimates.
- Equivalence of the netlist to the RTL was proved with ``scan_en`` low
  only, and 14 of 31,110 compare points rest on 20,000 random cycles
  instead of a proof. The scan chains were shown to shift by the own scan
  simulation.
- Clock-domain crossings were checked for structure only, and in mode
  ``func``. Mode ``shift`` was not searched.

Scan
====

The block has full scan in 16 chains. Chains 0 to 14 are on ``clk`` and chain
15 on ``pclk``, so no chain crosses a domain. The chip's test controller
drives ``scan_mode`` to 1 in every test mode and ``scan_en`` to 1 while
shifting, with both clocks at 10 ns. ``scan_mode`` bypasses the block's reset
synchronisers, so ``rst_n`` and ``presetn`` act directly in test. ``scan_en``
holds the miss-path clock gates open. In use both are held at 0. The netlist
view gives the order and length of each chain.

Programming
===========

After ``presetn`` the miss path is always awake (policy 0), every way is
enabled and the thresholds are IDLE_THRESHOLD = 16 and BREAK_EVEN = 8. Every
configuration write completes only when the core side uses the new value, so
software needs no delay after it. A configuration read has no wait state,
and a configuration write and a read of STATUS or a counter take about four.
The bound that holds while ``clk`` runs is given in "Blantyre-L1D interface",
section Access timing.

Enable a sleep policy
---------------------

#. Write IDLE_THRESHOLD (time-based policy) or BREAK_EVEN (double-checked
   policy) first, so that the policy starts with the right value.
#. Write CTRL.POLICY with 1 or 2. A write of 3 is refused with
   ``apb_pslverr``.
#. To measure the setting, read SLEEP_EVENTS, SLEEP_CYCLES and SHORT_SLEEPS
   before and after a stretch of the workload and take the differences modulo
   2^32. When SHORT_SLEEPS is a large share of SLEEP_EVENTS, the miss path
   often sleeps for less than the break-even time and the threshold should
   rise.

The policies follow "Cache Controller Design With Run-time Power Gating",
section 4 (Dynamic Sleeping Control Policy), applied to clock gates. A wake
adds no latency, so any setting is safe for performance.

Disable a way
-------------

#. Read WAY_DISABLE and write it back with the way's bit set. A value with
   all four bits set is refused with ``apb_pslverr``.
#. Poll STATUS until WALK reads 0. The walk writes back every dirty line of
   the way and invalidates it, after the misses in flight have finished. A
   further bit written while WALK is 1 restarts the walk from the first set,
   so poll after the last write.
#. The way is now empty and stays unused while its bit is set. Clearing the
   bit makes it usable again.

Write back the whole cache
--------------------------

The block has no snoop port and no flush command, so software keeps memory
coherent with the other cores. A walk is the only way to push dirty lines out.
To write back everything, disable ways 0, 1 and 2 and wait for WALK to clear,
then enable them, disable way 3 and wait again, and finally enable way 3.
Stores issued during the sequence may leave new dirty lines in the enabled
ways.

Errors
------

STATUS bits 8 to 11 are sticky and cleared only by ``rst_n``. STORE_DROPPED,
UNCORRECTABLE and AXI_WRITE_ERROR mean that data was lost and that the
software using it must be told. AXI_READ_ERROR alone means that loads received
``rsp_err``. The error counters give how often. DROPPED_STORES counts every
dropped store (at most 255 for one failed refill), and PARITY_ERRORS counts
lookups that found a bad tag, once each however many ways were bad. A read of
STATUS or a counter while ``rst_n`` is asserted returns 0 with
``apb_pslverr``.

Fabric assumptions
==================

* The fabric is reset with ``rst_n`` (see `Resets and their order`_).
* It accepts up to eight outstanding reads (IDs 0 to 7) and eight outstanding
  writes (IDs 0 to 7), may interleave R beats of different IDs, and may return
  B responses in any order. Both ID sets are the block's miss entries, so one
  ID can be outstanding on the read and the write channels at the same time.
* It returns the four beats of a read burst in order, with ``axi_rlast`` on
  the fourth, also when a beat carries an error. The block issues a read ID
  again only after the fourth beat of its previous burst.
* It accepts W beats before their AW.
* It needs no exclusive access, and the block marks every access write-back
  cacheable (``axcache`` 4'b1111), data, secure and unprivileged.
* The block holds a read of a line until the B response of that line's
  write-back, so the fabric need not order reads after writes.
