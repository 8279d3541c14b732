==========================
Blantyre-L1D specification
==========================

Blantyre-L1D (level and top module ``l1d``) is the 32 KiB, four-way,
write-back and write-allocate L1 data cache of one application core in an ADAS
processor that carries eight such cores. It takes one load or store of up to
256 bits per cycle from the core's address-generation units, answers every
load hit and every store five cycles later, and fetches and writes back
64-byte lines over a 128-bit AXI4 master. The refill, eviction and AXI logic
sits behind clock gates and sleeps between misses under a policy set over
APB4. The block is one flat level on ASAP7 at 850 MHz (``clk``, 1.176 ns),
with about 48,000 standard cells and eight SRAM macros.

The core has no snoop port, so coherence with the other cores is left to
software. What the block shows at its ports and registers, cycle by cycle, is
specified in the document "Blantyre-L1D interface", and the chip-level view is
in "Blantyre-L1D integration notes".

Targets
=======

The block is signed off with automotive grade limits for a 15-year mission
profile. They only tighten the ASAP7 kit, so its decks still apply.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Target
     - Value
   * - Core clock ``clk``
     - 850 MHz (1.176 ns)
   * - APB clock ``pclk``
     - 100 MHz (10 ns), asynchronous to ``clk``
   * - Modes
     - ``func``, and ``shift`` with both clocks at 10 ns and ``scan_en`` = 1
   * - Setup corner
     - SS, 0.63 V, 100 C, 5% OCV, 6% late aging derate on every cell
   * - Hold corner
     - FF, 0.77 V, 0 C, 5% OCV
   * - Clock uncertainty
     - 35 ps setup, 8 ps hold
   * - Transition and fanout
     - 70 ps on data nets, 45 ps on clock nets, fanout 24
   * - Clock trunk
     - at least 95% of the length of every non-leaf clock net on M5 to M7
   * - Threshold voltages
     - SLVT on at most 32% of cells, LVT free
   * - Layers
     - signals on M1 to M7, power grid on M8 and M9
   * - Starting utilization
     - 53%, outline about 3:2, wider than tall
   * - Static IR drop
     - 3% per rail
   * - Load-hit latency
     - at most 5 cycles from the west pins to the east pins
   * - Hit throughput
     - at least 27.0 GB/s on a 1:1 mix of 256-bit loads and stores

Address and storage
===================

A physical address has 40 bits. Lines are 64 bytes, so the 32 KiB are 512
lines in 128 sets of four ways. The set index is ``addr[12:6]``, the tag is
``addr[39:13]`` (27 bits) and ``addr[5]`` selects the half line. Accesses are
naturally aligned and 1 to 32 bytes long, so none crosses a 32-byte row.

.. list-table::
   :header-rows: 1
   :widths: 18 27 55

   * - Storage
     - Macro
     - Organisation
   * - Data
     - 4 x ``fakeram7_256x256``, one per way (``u_data0`` to ``u_data3``)
     - Row ``{index, addr[5]}``, 256 bits, half a line. There is no write
       mask, so every write is a whole row.
   * - Tags
     - 2 x ``fakeram7_128x64`` (``u_tag0`` for ways 0 and 1, ``u_tag1`` for
       ways 2 and 3)
     - Row ``index``, 32 bits a way: 27 tag bits, even parity in bit 27, bits
       31:28 zero. A tag write is a read-modify-write of the row.
   * - Fill and eviction buffer
     - 2 x ``fakeregfile_64x64`` side by side (``u_line_buffer``)
     - One 64 x 128-bit two-port buffer. Entry ``{evict, slot[2:0],
       beat[1:0]}`` gives eight fill lines and eight eviction lines of four
       beats.
   * - Valid and dirty
     - flops
     - 512 + 512 bits
   * - Replacement
     - flops
     - tree pseudo-LRU, 3 bits a set

Every macro sits behind a wrapper module (``l1d_data_ram``, ``l1d_tag_ram``,
``l1d_line_buffer``). We keep our own behavioural models of the three macros
under ``tb/models``, because the kit ships none for the 128x64 RAM and a model
with the wrong ports for the register file. The kit gives the macros a single
typical timing view (218 ps clock to output, 50 ps setup and hold), so every
figure that depends on macro timing is an estimate.

Lookup pipeline
===============

A request accepted at edge *n* passes five registered stages. No stage after
S0 ever stalls, so a load hit, every store and every error response take
exactly five cycles.

.. list-table::
   :header-rows: 1
   :widths: 8 10 82

   * - Stage
     - Edge
     - Work
   * - S0
     - *n*
     - ``req_*`` captured in flops at the west edge. In the following cycle the
       store data is shifted to its byte lanes.
   * - S1
     - *n*\+1
     - The data macros and the tag macros are arbitrated separately. The data
       macros take one of a fill row write, an eviction row read, a store
       buffer drain, or the read of a lookup. The tag macros take a fill's tag
       read or write, or the read of a lookup. A lookup is either the replay of
       a filled miss or the new request. The macros capture address and
       enables at this edge.
   * - S2
     - *n*\+2
     - Tag and data outputs registered at the macro pins (128 + 1,024 flops).
       Valid, dirty and LRU read from flops.
   * - S3
     - *n*\+3
     - Four tag compares with parity, hit vector, way select of the 1,024
       registered bits and store buffer forwarding. A store enters the store
       buffer. A miss takes a miss entry at this edge, because its wake
       enable opens the miss-path clock gates during the S3 cycle.
   * - S4
     - *n*\+4
     - Byte alignment (shift by ``addr[4:0]``, zero extension by size) into
       the output flops at the east edge. The core samples the response at
       edge *n*\+5.

The workload run prints the largest load-hit latency, counted in clock edges
from acceptance to the edge at which the core samples the response, as
``FIGURE hit_latency_cycles``. By the table it is 5.

A 256-bit store does not need the old row, so its lookup reads only the tags.
This leaves the data macros free in its S1 cycle for a drain. A partial store
reads the row at its lookup for the merge, so it costs two data-macro cycles.

Admission
---------

``req_ready`` comes straight from a flop, so the decision to accept a request
at edge *n* is taken at edge *n*\-1 without its address. The admission test is
therefore made for any address, counting the resources that the requests
already accepted may still claim at S3. ``req_ready`` is low for the next
cycle when any of these may be missing:

* a free miss entry,
* room for one more load in every miss entry (a line holds at most four
  waiting loads),
* a free store buffer entry,
* an enabled, unclaimed way in every set that has a miss entry,
* an open set, while the fill engine writes a line (see `Refill`_).

In a stream of hits with no miss outstanding every test passes, so
``req_ready`` stays high and the pipeline takes one request a cycle.

Load-hit budget
---------------

The table gives the budget of each cycle of a load hit at SS with the derates
of `Timing constraints`_. The period is 1,176 ps and every cycle loses 35 ps
of uncertainty. Flop clock-to-output is taken as 90 ps and setup as 20 ps,
which is the LVT flop at 40 ps input transition with the 1.113 derate. The
logic and wire figures are the floorplan's estimates, to be replaced by those
of the placed runs.

.. list-table::
   :header-rows: 1
   :widths: 16 44 20 20

   * - Cycle
     - Path and main delays
     - Required
     - Estimated slack
   * - into S0
     - West pin to request flop: 530 ps outside, input buffer and a short
       wire 40 ps
     - 591 ps
     - 550 ps
   * - S0 to S1
     - Request flop to macro address pins: clock to output 90, arbitration
       350, 200 um of buffered wire to way 3, 400. The macro clock arrives
       50 ps early and its setup is 55 ps with the derate.
     - 1,036 ps
     - 195 ps
   * - S1 to S2
     - Macro clock to ``rd_out`` 254 ps (218 ps typical, 1.166 derate),
       launched 50 ps early, 30 ps of wire to the read flops beside the pins
     - 1,121 ps
     - 880 ps
   * - S2 to S3
     - Read flops to S3 flops: clock to output 90, tag compare and parity
       150, hit and claim 80, hit vector to 1,024 select inputs 200, way
       AND-OR 80, two channels to the band centre 150, forwarding mux 80
     - 1,121 ps
     - 290 ps
   * - S2 to gates
     - Tag read flops to the miss-path clock gates: 90 + 150 + miss and wake
       logic 120 + 60 um and fanout 150. The gate's clock pin is one tree
       level ahead of its flops (60 ps), setup 30 ps.
     - 1,051 ps
     - 540 ps
   * - S3 to S4
     - Byte shifter of five levels 200, zero extension 40, 110 um to the east
       edge 250, after 90 of clock to output
     - 1,121 ps
     - 540 ps
   * - S4 to pin
     - Output flop to east pin: 90 + output buffer 40 + 10 of wire, then
       470 ps outside
     - 671 ps
     - 530 ps

The address path is the tight one. It carries the arbitration between six
sources and a 200 um run to the far data macro, and it gives up 50 ps to the
early macro clock (see `Clock tree`_). The read cycle S1 to S2 carries only
wire, so the estimate of the macro's clock-to-output can be off by several
hundred picoseconds before it matters.

Throughput
----------

A load that hits uses the tag macros and the data macros in its S1 cycle. A
256-bit store that hits uses only the tag macros in its S1 cycle, and its drain
later uses only the data macros. In a 1:1 mix of 256-bit loads and stores each
pair of cycles therefore needs two tag slots and two data slots, which the two
arbiters give. One request a cycle moves 32 bytes, so the hit throughput is

    32 bytes / 1.176 ns = 27.2 GB/s

which is 0.8% above the target of 27.0 GB/s. The workload run measures this mix
for ``FIGURE hit_gbps`` and also prints the load-only and store-only rates,
which are 27.2 GB/s as well with ``SB_ENTRIES`` at 5 or more. The margin is
small, so any cycle in which ``req_ready`` falls during the workload's hit
phase shows up in the figure.

Store buffer
============

The store buffer holds ``SB_ENTRIES`` entries. Each holds a 256-bit row image,
a 32-bit byte mask, the row address, the way and its age. A store that hits
takes the row that its own lookup read (or the row of the youngest matching
entry), merges its bytes, and then either merges into the youngest open entry
for that row or opens a new one. A drain writes the whole row in one cycle, so
the read of the read-modify-write is the store's own lookup. An entry that has
started to drain accepts no further stores.

After its write an entry stays visible to forwarding for two cycles, until
every lookup that read the row before the write has passed S3, and only then
is it freed. A load that matches entries takes the youngest matching entry's
row instead of the macro's.

Drains take the oldest ready entry and keep age order only among entries for
the same row, so one store waiting on a miss does not hold up the others.
They use the data macros when no lookup needs them, or at once when the buffer
is full.

Stores that miss
----------------

A store that misses keeps only its bytes and mask, and its entry waits for its
miss entry. When a store that misses opens a new entry for a row that already
has an older entry, the new entry starts from the youngest older entry's bytes
and mask and then merges its own bytes. When the line is written into the data
macro, each waiting entry takes the fill row under its own mask and then
drains like any other. If the refill fails, the waiting entries are dropped,
counted and flagged in STATUS, so the buffer never blocks.

A load that waits in a miss entry records the buffer's age at its miss and
closes the open entry for its row, so a later store opens a new one. When the
load replays it forwards only from entries older than its record, and younger
entries for its row do not drain until it has replayed.

Sizing
------

An entry is held for five cycles per store. Admission counts it as taken
from the store's acceptance at edge *n*, it is filled at S3 (*n*\+3), and its
drain writes the row at *n*\+4 at the earliest. It stays visible to forwarding
until *n*\+6, but admission may count it as free once the drain is written,
because a store accepted after that reaches S3 at *n*\+8 at the earliest. In a
stream of 256-bit stores the data macros are free every cycle, so each entry
drains in the cycle after it is filled, and one store a cycle needs five
entries.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - ``SB_ENTRIES``
     - Store-only stream
     - 1:1 load and store mix
   * - 4
     - 4 stores in 5 cycles, 21.8 GB/s
     - 27.2 GB/s (three entries in use)
   * - 5
     - 27.2 GB/s with no spare
     - 27.2 GB/s
   * - 6 (planned)
     - 27.2 GB/s, one spare for a drain that loses a cycle
     - 27.2 GB/s
   * - 8
     - 27.2 GB/s, spares for partial stores
     - 27.2 GB/s

Each entry costs about 330 flops plus its forwarding compare and merge, so the
entry count sets a good part of the cell area. We plan 6 and accept 4 to 8
after trial synthesis. The throughput target is met on the 1:1 mix with any of
them.

Miss handling
=============

Eight miss entries each track one line and up to four waiting loads, and any
number of waiting stores through the store buffer. A load that misses on a
line already being fetched joins that entry.

Victim selection
----------------

The victim way is chosen when the miss entry is allocated, among the ways that
are enabled, not claimed by another miss entry of the set, and not barred
after a fill (see below). An invalid way is taken first (the lowest number),
else the way that the tree pseudo-LRU points to. The way mask used is the one
sampled when the request passed S1 and carried with it.

The victim's valid bit is cleared at that edge. S3 treats a hit on a claimed
way as a miss, and the claim is bypassed to the requests already in S2 and S3,
so no store can enter the buffer for the victim once it is chosen. Every store
buffer entry for the victim, clean line or dirty, drains before the victim's
rows are read.

Eviction
--------

A dirty victim is read out in two row reads through a 256-bit staging
register into the eviction half of the line buffer, and written back as one
four-beat AW/W burst with ``axi_awid`` equal to the eviction slot. The buffer
has one write port, shared by R beats and eviction halves, so ``axi_rready``
is low in a cycle in which an eviction half is written. A refill of a line
that matches an eviction still waiting for its B response waits for that
response, because AXI does not order a read after a write.

Refill
------

Refills are four-beat INCR bursts from the line start, with ``axi_arid`` equal
to the miss entry. R beats of different IDs may interleave and are written
into the fill half of the buffer by ID and beat. A miss is taken at edge
*n*\+3 and its AR is registered onto the AXI pins at *n*\+4.

One fill engine writes each complete line, one line at a time. It first
closes the line's set at S1 and waits until the lookups of that set already in
S2 and S3 have finished and their store buffer entries exist. It then writes
the two data rows and the tag (a read-modify-write of the tag row), sets the
valid bit, clears the dirty bit (or sets it when stores are waiting) and
updates the LRU. The set opens again when the new tag and valid bit can be
read at S2.

The waiting loads replay through S1 and hit. A filled miss entry stays a
target for joining loads until every lookup that read the old tags has passed
S3. After the fill the way can hit, but it is barred from victim selection and
from the admission's free-way count until the last waiting load of its miss
entry has passed S3, so the line cannot be evicted before its loads have read
it.

Miss rate
---------

A line takes five to seven S1 slots. A clean victim with one waiting load
needs two data-row writes, the tag read, the tag write and one replay, which
is five. A dirty victim adds two row reads. The buffer's write port takes four
R beats per line and four eviction halves per dirty victim, so eight cycles
per dirty miss. Misses are therefore sustained at one line per five to eight
cycles, 10.9 GB/s to 6.8 GB/s of refill data, below the AXI read rate of one
line per four cycles (13.6 GB/s). The workload run prints the sustained miss
rate.

Errors
======

An ``rresp`` or ``bresp`` of SLVERR or DECERR is an error. An error on any R
beat of a refill leaves the line invalid. The waiting loads are answered with
``rsp_err`` through the replay slot, since the response port cannot stall, and
the waiting stores are dropped. A B error means that the written-back data is
lost, and it is counted and flagged.

A lookup that finds a valid way with bad tag parity counts the error, clears
that way's valid bit and treats the way as a miss. A clean line is then simply
fetched again. A dirty line cannot be written back because its address is
lost, so its data is dropped and STATUS.UNCORRECTABLE is set.

Way disable
===========

Setting a bit in WAY_DISABLE stops allocation into that way for every request
admitted after the APB write has completed. A walk then writes back every
dirty line of the way and invalidates every line of it. The walk starts only
after every request admitted with the old mask, and every miss entry allocated
before the write, has finished, so no refill can land behind it. A pending or
running walk counts as busy, which keeps the miss path awake, and shows as
STATUS.WALK. The way may still hit until the walk has passed its set. After
the walk the way holds no line and is never allocated while disabled. A value
that would disable all four ways is refused.

Sleep control
=============

ASAP7 has no power switches, so we apply the run-time power gating policies of
"Cache Controller Design With Run-time Power Gating", section 4 (Dynamic
Sleeping Control Policy) to clock gates instead of power gates. The miss path
(miss entries, fill and eviction engines, line buffer macros and AXI master)
is clocked through ICG cells behind the wrapper ``l1d_clock_gate``, with the
test enable on ``scan_en``. The controller is ``l1d_sleep_ctrl``.

The miss path is busy while any miss entry, eviction, pending or running walk,
waiting store buffer entry or AXI transaction is outstanding, and it never
sleeps then. A wake is a miss found at S3 or a walk request. The gate enable
is

    enable = reset | busy | wake | awake

where ``awake`` is the flop that the policy keeps. When busy falls, the policy
in CTRL.POLICY decides when ``awake`` falls.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - POLICY
     - Name
     - Rule
   * - 0
     - always awake
     - ``awake`` stays high, so the gates never close.
   * - 1
     - time-based
     - After busy falls the gates stay open for IDLE_THRESHOLD more cycles and
       then close. With IDLE_THRESHOLD = 0 they close in the first idle cycle,
       which is the paper's fundamental policy.
   * - 2
     - double-checked
     - A two-bit history records whether each of the last two idle periods
       (from busy falling to the next wake) lasted at least BREAK_EVEN cycles.
       When busy falls the gates close at once if both bits are 1, and
       otherwise stay open until the next wake. The history resets to 00.

The wake enable reaches the gates in the S3 cycle of the miss, so the miss
path is clocked at the edge that allocates the miss entry and a miss has the
same latency asleep or awake. Sleeping therefore costs no performance, and a
policy only decides how much of each idle period the miss path spends with its
clock running. The counters SLEEP_EVENTS,
SLEEP_CYCLES and SHORT_SLEEPS (sleeps shorter than BREAK_EVEN) measure how
well a setting fits the workload. Their exact meaning is in "Blantyre-L1D
interface", section Registers.

Clock domains and resets
========================

The APB slave, its registers and the snapshot side of the counters run on
``pclk``. Everything else runs on ``clk``. Configuration crosses to ``clk``,
and counter and status snapshots cross back, by a request and acknowledge
handshake on held data. Only the request and acknowledge bits pass through
two-flop synchronisers (``l1d_sync``). Every crossing is bounded by a
``set_max_delay -ignore_clock_latency`` of one core period (1.176 ns).

Each reset pin goes through a synchroniser on its own clock with asynchronous
assertion and a two-flop synchronous release, bypassed when ``scan_mode`` is 1.
Every other flop uses a synchronous reset, because the ASAP7 scan flops have no
asynchronous reset. The ``clk``-side copy of the configuration is the
exception. It is reset only by ``presetn``, brought into the ``clk`` domain by
a plain two-flop synchroniser with no asynchronous clear, so that both its
assertion and its release are synchronous to ``clk``. The shortest
``presetn`` pulse is one ``pclk`` period.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Reset
     - ``clk`` domain
     - ``pclk`` domain
   * - ``rst_n`` alone
     - Cache emptied (valid and dirty clear, dirty data lost). Miss entries,
       store buffer, counters and sticky STATUS bits cleared. ``req_ready``
       and the AXI valid and ready outputs fall as soon as the reset asserts.
       The miss-path clock gates are held open so that their flops reset. The
       configuration copy is kept.
     - Registers kept. A read of STATUS or a counter returns 0 with
       ``apb_pslverr`` and never hangs.
   * - ``presetn`` alone
     - The configuration copy returns to its defaults (policy 0, thresholds
       0x10 and 0x08, all ways enabled) within three ``clk`` edges of the
       assertion. The cache goes on.
     - Registers return to their defaults. ``apb_pready`` is low.
   * - Both
     - as ``rst_n`` alone, with the configuration copy at its defaults
     - as ``presetn`` alone

The AXI fabric port is assumed to be reset together with ``rst_n``, since the
transactions in flight are abandoned.

Floorplan
=========

Area and outline
----------------

The outline is a rectangle of about 3:2, wider than tall. It is fixed at RTL
freeze from the starting utilization of 53%, counted as synthesized cell area
(taps included) plus macro area over the core area:

    A_core = (A_cells + A_macros) / 0.53,  W = sqrt(1.5 x A_core),  H = A_core / W

H is then rounded up to a whole number of 0.27 um rows and W to the 0.054 um
site. The macro sizes come from their LEF views.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Item
     - Size (um)
     - Count
     - Area (um2)
   * - ``fakeram7_256x256``
     - 33.25 x 84.0
     - 4
     - 11,172
   * - ``fakeram7_128x64``
     - 16.72 x 21.6
     - 2
     - 722
   * - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - 2
     - 468
   * - Macros
     -
     -
     - 12,362
   * - Standard cells and taps, estimate (48,000 cells)
     -
     -
     - 5,000
   * - Core at 53%, from the estimate
     - 221.7 x 147.8
     -
     - 32,760
   * - Standard cells and taps, measured in the synthesis at RTL freeze
     -
     -
     -
   * - Core at 53%, from the measured cell area (fixed outline)
     -
     -
     -

Each 1,000 um2 of cells more or less moves the outline by about 6.4 um in
width and 4.2 um in height, so a cell area of 4,000 um2 gives 215.2 x 143.5 um
and 6,000 um2 gives 228.0 x 152.0 um.

Macro placement
---------------

All macro pins are on the macro's west edge, on M4. The four data macros stand
in one row flush with the north edge, in facing pairs: way 0 (mirrored, pins
east) and way 1 (pins west) share channel A, ways 2 and 3 share channel B. Each
channel is about 25 um wide and holds the 512 read flops beside the ``rd_out``
pins, which take the lower 37 um of each macro, and the write-data drivers
beside the ``wd_in`` pins above them. The two tag macros are stacked in the gap
between the pairs, flush north, with about 4 um on their pin side. Their read
flops and the compare logic sit at the foot of the gap, so the hit vector
reaches both channels, and the wake enable reaches the miss-path clock gates,
over equal distances of about 50 um.

The row takes 4 x 33.25 + 2 x 25 + 22 = 205 um of the 222 um width, which
leaves about 8 um at each end. Below the row a band 64 um tall runs from west
to east. It holds the request flops and store aligner at the west edge, the
store buffer and the S3 merge in the middle, the aligner and output flops at
the east edge, and in the south centre the miss path, the line buffer (flush
south) and the AXI flops beside the AXI pins. The APB domain sits at the west
end of the band's top, under way 0. Orientations, halos and pin ranges are
set by scripts that find the macros and ports by query.

Pins
----

Pins on the west and east edges are placed on M4 (0.048 um pitch), and pins
on the north and south edges on M5 (0.048 um pitch). The macros obstruct only
M1 to M4, so wires from north pins cross them on M5 to M7.

.. list-table::
   :header-rows: 1
   :widths: 12 30 10 20 28

   * - Edge
     - Ports
     - Pins
     - Range used
     - Tracks per pin
   * - West
     - ``req_*``
     - 308
     - band, 64 um
     - 4.3
   * - East
     - ``rsp_*``
     - 264
     - band, 64 um
     - 5.0
   * - South
     - ``axi_*``
     - 434
     - centre, 120 um
     - 5.8
   * - North
     - ``apb_*`` 88, ``scan_*`` 34, ``clk``, ``rst_n``, ``pclk``,
       ``presetn``
     - 126
     - whole edge, 222 um
     - 37

Every edge has at least four tracks per pin on one layer, so pins can keep a
free track between neighbours and still leave the second pin layer of the
edge (M6 or M7) unused. ``clk`` sits at the middle of the north edge, above
the tag gap. The 88 APB pins take the west 41 um of the north edge, over way 0
and the west strip, which gives them about 10 tracks each. The scan pins sit on
both sides of ``clk``.

Clock tree
==========

The ``clk`` trunk runs from the pin down the tag gap and along the band on M5
to M7, with leaves on the lower layers. At least 95% of the length of every
non-leaf clock net stays on M5 to M7. The nets that drive the macro clock
pins are routed on the trunk layers down to the via stack at the pin as well,
so they meet the rule whether or not they count as leaves.

The placed and routed runs report the measured share of every non-leaf net,
and it is handed over with the layout.

The macro clock pins are at the top of each macro's pin edge, close to the
north edge, and are taken from one tree level higher than the flops. They are
clocked about 50 ps early at SS (about 30 ps at FF). This covers their 50 ps
input hold by skew instead of about 2,500 delay cells on 1,494 address, enable
and write-data pins. The cost falls on the address and write-data paths, which
keep about 200 ps of slack, and the read paths gain the same time.

The miss-path clock gates sit in the south centre, each driving a leaf tree of
the miss path. The ``pclk`` tree is small and stays within the APB domain.
Clock transitions stay within 45 ps and fanout within 24 at SS. Gated clocks
are not declared as clocks.

Timing constraints
==================

Derates
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Delay
     - Late
     - Early
     - Reason
   * - Standard cells, data and clock
     - 1.113
     - 0.95
     - 1.05 OCV x 1.06 aging
   * - Nets
     - 1.05
     - 0.95
     - OCV
   * - Macros
     - 1.166
     - 0.90
     - 1.10 for a typical-only view, x 1.06 aging

Setup is timed at SS with the late derates and hold at FF with the early
ones. The macros use their typical view at every corner. The clocks keep the
names ``clk`` and ``pclk`` in both modes.

Port budgets
------------

Port delays count from the mean clock arrival at the registers. The inside
figure is what is left of the period after the outside delay and the 35 ps of
uncertainty. Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output
drives 4 fF. The minimum delays are 0, so every port path also meets hold on
its own.

.. list-table::
   :header-rows: 1
   :widths: 14 24 10 18 18 16

   * - Edge
     - Ports
     - Clock
     - Outside (max)
     - Inside
     - Mode
   * - West
     - ``req_*`` inputs
     - ``clk``
     - 530 ps
     - 611 ps
     - func
   * - West
     - ``req_ready``
     - ``clk``
     - 470 ps
     - 671 ps
     - func
   * - East
     - ``rsp_*``
     - ``clk``
     - 470 ps
     - 671 ps
     - func
   * - South
     - ``axi_*``, both ways
     - ``clk``
     - 640 ps
     - 501 ps
     - func
   * - North
     - ``apb_*``, both ways
     - ``pclk``
     - 5 ns
     - 4.97 ns
     - func
   * - North
     - ``scan_*``
     - their chain's clock
     - half its period
     - 553 ps or 4.97 ns
     - func, shift
   * - all
     - every other port
     - its clock
     - half the period
     - 4.97 ns
     - shift

``rst_n`` and ``presetn`` are asynchronous inputs. Their paths to the reset
synchronisers, and every clock-domain crossing, are bounded by
``set_max_delay -ignore_clock_latency`` of 1.176 ns with no hold check.

Power grid and IR drop
======================

The grid is M1 and M2 rails under M8 and M9 straps, with via stacks to the
rails and to the macros' M4 supply pins. The block's ``VDD`` and ``VSS`` pins
are on M9.

The static drop is measured on the workload's power at the typical corner
(0.7 V), with 4 mW added per data macro, 1.5 mW per tag macro and 1 mW per
buffer macro, 21 mW in all. We budget about 30 mW for the standard cells, an
estimate until the workload's power run, so the block draws about 73 mA.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Part of the path
     - Drop per rail
     - Share
   * - M9 pins and M9/M8 mesh
     - 7 mV
     - 1/3
   * - Via stacks, M1 and M2 rails
     - 14 mV
     - 2/3
   * - Total (3% of 0.7 V)
     - 21 mV
     -

The rails carry the largest share because ASAP7 rails are thin. The data
macros draw about 5.7 mA each through their own stacks, so every M8 strap that
crosses a macro drops a stack to its M4 pins. The 3% is the block's own share,
counted from its M9 pins. The chip's grid above them has its own budget, since
the drops add.

Test and scan
=============

Full scan uses 16 chains. Chains 0 to 14 are on ``clk`` and chain 15 on
``pclk``, so no chain crosses a domain. Flops are mapped to DFFHQN and swapped
to scan flops by an OpenDB script, and chains are stitched by location.
``scan_mode`` bypasses the reset synchronisers and ``scan_en`` holds the
clock gates open. A Python reference model and the self-checking SystemVerilog
testbench are written from this specification and the interface document.

Protocol rules settled by the model checks
==========================================

The miss path and the lookup pipeline are model-checked in Murphi before
their RTL is written. The models, their sizes and what they leave out are
described in "Protocol models". They check that every line has one owner at a
time (a way, a miss entry or an eviction slot), that every load returns the
youngest older store to each byte or else memory's value, that AXI reads of a
line follow its write-back, and that no state deadlocks.

The rules that the models must hold, and that decide the cases where requests
meet, are listed below. Each counterexample the models find is added here with
the rule that settles it, and becomes a directed case of the bench run
``+test=protocol``.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Rule
     - Case that it settles
   * - A drained store buffer entry stays visible to forwarding for two
       cycles after its write.
     - A load that read the row just before the drain
   * - The victim's valid bit clears when it is chosen, and hits on claimed
       ways are misses, bypassed into S2 and S3.
     - A store to the victim already in the pipeline
   * - A waiting load records the store buffer's age and closes the open
       entry for its row. It forwards only from older entries at its replay.
     - A younger store to the bytes of a waiting load
   * - A new entry for a row with an older entry starts from the youngest
       older entry's bytes and mask.
     - Store, load, store to one row of a missing line
   * - The fill engine closes the set and waits for the lookups in S2 and S3
       and their store buffer entries before it writes.
     - A store that misses while its line is being filled
   * - A filled way is barred from victim selection until the last waiting
       load of its miss entry has passed S3.
     - A filled line evicted before its loads replay
   * - The way mask is sampled at S1, and the walk waits for every request
       admitted with the old mask.
     - WAY_DISABLE written with a request in flight
   * - A refill waits for the B response of a matching write-back.
     - A read that overtakes the write-back of its line
