==========================
Blantyre-L1D specification
==========================

Blantyre-L1D (level and top module ``l1d``) is the 32 KiB, four-way,
write-back and write-allocate L1 data cache of one application core in an ADAS
processor that carries eight such cores. It takes at most one load or store of
up to 256 bits per cycle from the core's address-generation units, answers
every load hit and every store five cycles later, and fetches and writes back
64-byte lines over a 128-bit AXI4 master. The refill, eviction and AXI logic
sits behind clock gates and sleeps between misses under a policy set over
APB4. The block is one flat level on ASAP7 at 850 MHz (``clk``, 1.176 ns),
with eight SRAM macros. It was planned at about 48,000 standard cells. The
synthesis of the RTL as it is now, with the seven store buffer entries that
the design uses, has 71,673 cells (see `Sizing`_, `Area and outline`_ and
`Changes after RTL freeze`_).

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
     - signals on M1 to M7; M8 and M9 kept for the power grid, whose straps are on M9
   * - Starting utilization
     - 53%, outline about 3:2, wider than tall
   * - Static IR drop
     - 3% per rail
   * - Load-hit latency
     - at most 5 cycles from the west pins to the east pins
   * - Hit throughput
     - at least 27.0 GB/s on 256-bit hits: loads alone, stores alone and any
       mix of them (see `Throughput`_)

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

A request accepted at edge *n* passes five registered stages. S0 is a single
register with no skid buffer, and no stage after it ever stalls: a request is
only accepted once everything it may need at S3 is reserved for it (see
`Admission`_). A load hit, every store and every error response therefore take
exactly five cycles.

A stage is named by the edge that ends it. Between edges *n* and *n*\+1 the
request sits in the S0 flops while the macros are arbitrated for it, and we
say that it is in S1. In the next cycle it is in S2, then in S3 and S4.

.. list-table::
   :header-rows: 1
   :widths: 8 10 82

   * - Stage
     - Edge
     - Work
   * - S0
     - *n*
     - ``req_*`` captured in flops at the west edge. The request word loads
       at every edge at which ``req_ready`` is high, and only the valid bit
       follows ``req_valid``, so the late ``req_valid`` drives a few flops and
       selects, not the enables of the whole word. In the following cycle the
       store data is shifted to its byte lanes.
   * - S1
     - *n*\+1
     - The data macros and the tag macros are arbitrated separately. The
       request accepted at *n* always has S1 in this cycle. In a cycle without
       one, S1 takes the replay of a filled miss or else a probe of the miss
       path. The miss unit offers replays and probes from registers, so an
       offer reaches S1 one cycle after the miss unit raises it. The data
       macros go to a fill row write, then to the read of a lookup, then to
       an eviction row read, then to a store buffer drain. The tag macros
       take a fill's tag read or write, or the read of a lookup.
       The macros capture address and enables at this edge.
   * - S2
     - *n*\+2
     - Tag and data outputs registered beside the macro pins (128 + 1,024
       flops). The four tag compares and parity checks run on the tag macro
       outputs and are registered with the tag row. Valid, dirty and LRU of
       the set are registered with the updates of the same edge applied, so
       a claim, fill or parity clear made at an earlier edge is always seen.
   * - S3
     - *n*\+3
     - Hit vector from the registered compare, parity and valid bits, way
       select of the 1,024 registered bits and store buffer forwarding. A
       store enters the store buffer, and a store that hits sets the line's
       dirty bit. A miss takes a miss entry at this edge, because its wake
       enable opens the miss-path clock gates during the S3 cycle.
   * - S4
     - *n*\+4
     - Byte alignment (shift by ``addr[4:0]``, zero extension by size) into
       the output flops at the east edge. The core samples the response at
       edge *n*\+5.

The workload run prints the largest load-hit latency, counted in clock edges
from acceptance to the edge at which the core samples the response, as
``FIGURE hit_latency_cycles``. By the table it is 5, and the first workload
run measured 5.

A 256-bit store does not need the old row, so its lookup reads only the tags.
This leaves the data macros free in its S1 cycle for a drain. A partial store
reads the row at its lookup for the merge, so it costs two data-macro cycles.

Admission
---------

Admission is decided when ``req_ready`` is set. ``req_ready`` comes straight
from a flop, so the decision to accept a request at edge *n* is made in the
cycle that ends at edge *n*\-1, without the request's address, and it must
hold for any request. Miss entries, store buffer entries and load slots are
claimed at S3, so five requests are still open in that cycle and are counted:

* the request in S3 (accepted at *n*\-4), which claims at edge *n*\-1, only
  if it misses,
* the requests in S2 and S1 (accepted at *n*\-3 and *n*\-2),
* the candidate, which is the request on the pins that may be accepted at
  edge *n*\-1, only if ``req_valid`` is high,
* the request at *n* itself, of any kind and address.

The flop is set only when enough is free for every claim that these requests
and the walk probes in S1, S2 and S3 may make:

* a miss entry for each of them, since each may miss,
* a store buffer entry for each store among them (an entry whose drain was
  written in the last two cycles counts as free). The candidate counts as a
  store only if ``req_write`` is high, and the request at *n* always counts.
* a load slot on every line that the loads among them may join. A line holds
  at most four waiting loads. For every joinable miss entry the loads already
  waiting, the loads in S3 (if it misses), S2 and S1 to its line, the
  candidate if it is a load to the same set, and the request at *n* must fit
  in the four slots. The same holds for a new line that the load in S3 opens.

The S3 hit is known late in the cycle and the candidate's pins arrive after
the input delay, so every count is formed ahead for each of their outcomes and
these signals only select. The candidate is matched against a miss entry by
set (``req_addr[12:6]``) and not by line, a conservative match that keeps the
input path short. Each joinable entry is judged twice from flops and the S3
hit, full in any case and full if the candidate joins, so the set compares
only pick entries. The decision is then formed for no request, a store and a
load, and ``req_valid``, ``req_write`` and the picked entries select among
the three at the end. A path from a request pin to the ready flop thus passes
the set compares and a few gates.

In a stream of hits the request in S3 always hits and is not counted. The
decision then needs one free miss entry for each of S2, S1, the candidate and
the request at *n*, so the miss entries hold hit streams at one request a
cycle with at most four of them busy and slow them down beyond that. The store
buffer can slow 256-bit store streams further (see `Sizing`_). The rates that
follow for a testbench are listed in "Blantyre-L1D interface", section
Transfers. With four loads waiting on a joinable line, ``req_ready`` stays low
until that line is filled, because the address of the next request is not
known at the decision and it could be a fifth load to the line.

``req_ready`` also falls while the fill engine wants or holds the macros (see
`Refill`_), and when a replay, a probe, an eviction row read or a drain that
the miss path waits for has already waited a cycle for its slot. Until then
they take the slots that the requests leave free, such as the data slot of a
256-bit store and the gaps of a fill.

A walk probe takes S1 only in a free slot, and only when a miss entry is free
beyond those reserved for the requests in S1, S2 and S3 and for the request
that may be accepted at the coming edge. The decision of the same cycle
counts the probe, and later decisions count it in S2 and S3 like a request.
A claim probe reuses the miss entry that it already holds.

Admission does not look for a free way. A miss whose set has no enabled,
unclaimed way still takes a miss entry and claims its way later (see `Victim
selection`_). Because every accepted request has its resources reserved, S1
never refuses it and nothing waits at S1.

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
       launched 50 ps early, 30 ps of wire to the read flops beside the pins.
       The tag outputs also pass the compare and parity check, 150.
     - 1,121 ps
     - 880 ps data, 730 ps tags
   * - S2 to S3
     - Read flops to S3 flops: clock to output 90, hit from the registered
       compare, parity and valid bits and claim 80, hit vector to 1,024
       select inputs 200, way AND-OR 80, from channel A, the foot of the gap
       and channel B to the band centre 150, forwarding mux 80
     - 1,121 ps
     - 440 ps
   * - S2 to gates
     - Registered compare bits to the miss-path clock gates: 90 + miss and
       wake logic 120 + 60 um and fanout 150. The gate's clock pin is one
       tree level ahead of its flops (60 ps), setup 30 ps.
     - 1,051 ps
     - 690 ps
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
   * - Fill and drain writes
     - Fill data flops (south centre) or the drain image of the store buffer
       (band centre) to the ``wd_in`` pins: clock to output 90, write-data
       select 40, up to 230 um of buffered wire to way 0 or way 3, 460. The
       macro clock arrives 50 ps early and its setup is 55 ps with the
       derate.
     - 1,036 ps
     - 446 ps

The address path is the tight one. It carries the arbitration between six
sources and a 200 um run to the far data macro. The plan gave up 50 ps of it
to an early macro clock. As built, the data and tag macros are clocked at
the registers' level and only the line buffer is early (see `Clock tree`_). The read cycle S1 to S2 has time to
spare, so the tag compare sits in front of the S2 flops. This takes 150 ps off
both the S3 path and the wake path to the clock gates, and the estimate of the
macro's clock-to-output can still be off by several hundred picoseconds before
it matters.

Throughput
----------

A load that hits uses the tag macros and the data macros in its S1 cycle. A
256-bit store that hits uses only the tag macros in its S1 cycle, and its drain
later uses only the data macros. In a 1:1 mix of 256-bit loads and stores each
pair of cycles therefore needs two tag slots and two data slots, which the two
arbiters give. One request a cycle moves 32 bytes, so the hit throughput is

    32 bytes / 1.176 ns = 27.2 GB/s

which is 0.8% above the target of 27.0 GB/s. The target applies to 256-bit
hits of any kind: loads alone, stores alone and any mix of them. The workload
run measures the cases in the table below, and the block reaches it in all of
them. Its window runs from the first acceptance to the last response, so 4,000
requests at one a cycle take 4,004 cycles and give 27.18 GB/s, and 1,000
requests take 1,004 cycles and give 27.10 GB/s. The margin is small, so any
cycle in which ``req_ready`` falls during the hit phase shows up in the
figures.

.. list-table::
   :header-rows: 1
   :widths: 46 14 40

   * - Workload phase, 256-bit hits
     - Requests
     - Figure
   * - Loads and stores in turn
     - 4,000
     - ``FIGURE hit_gbps``
   * - Loads alone
     - 1,000
     - ``FIGURE load_hit_gbps``
   * - Stores alone, in six row patterns (random rows, every row in turn,
       one row, one line, two lines of one set, the two halves of a line
       in turn)
     - 1,000 each
     - ``FIGURE store_hit_PATTERN_gbps``, and the lowest as
       ``FIGURE store_hit_gbps``
   * - Loads and stores in random order
     - 1,000
     - ``FIGURE random_mix_hit_gbps``

Every figure must reach 27.0 GB/s, and the workload run fails otherwise. A
store of fewer than 32 bytes reads its row for the merge and so takes a data
slot of its own. Partial stores are therefore slower, and their rates are
given in "Blantyre-L1D interface", section Transfers.

Stores that hit and move among the rows of several lines of one set are a
harder case, because every row in use holds an entry of its own. The
testbench run store_streams measures eight streams of 1,000 256-bit requests
with the workload's window, seven of stores alone and one of loads and stores
with equal chance. In the table, A, B, C and D are four lines of set 9, and
A0 and A1 are the two halves of A. Each stream takes 1,004 cycles (27.10
GB/s) at every seed from 1 to 100 (``scripts/store_stream_seeds.sh``,
runs/store_streams). The run checks the data of every row it stored to and
prints the rates without judging them.

.. list-table::
   :header-rows: 1
   :widths: 70 15 15

   * - 256-bit hits
     - Cycles
     - GB/s
   * - Stores to A0 A1 B0 B1 in turn
     - 1,004
     - 27.10
   * - Stores to random rows of A, B, C and D
     - 1,004
     - 27.10
   * - Stores to random lines of A, B and C, half 0 only
     - 1,004
     - 27.10
   * - Stores to A0 B0 A1 B1 in turn
     - 1,004
     - 27.10
   * - Stores to random rows of A and B
     - 1,004
     - 27.10
   * - Loads and stores with equal chance, random rows of A, B, C and D
     - 1,004
     - 27.10
   * - Stores to A0 B0 in turn, the workload's two lines of one set
     - 1,004
     - 27.10
   * - Stores to every row of 64 sets in turn
     - 1,004
     - 27.10

Until the change described in `Changes after RTL freeze`_, a drain waited
while a store of its set and half was in S2 or S3, whatever its line. Over
the same seeds the first five streams then ran at 0.766 to 0.912 requests a
cycle and the mix at 0.955 to 0.985.

Store buffer
============

The store buffer holds ``SB_ENTRIES`` entries (7 in this design). Each holds a
256-bit row image, a 32-bit byte mask, the set and half line of its row, the
line that it belongs to and its age. An entry of a valid line, called a full
entry, names its line by way. A waiting entry holds the bytes of stores that
missed, has no way yet and names its line by its miss entry. Every rule below
applies per line and half, so two lines of one set never share an entry or
wait on each other's entries.

A store that hits takes the row that its own lookup read (or the row of the
youngest full entry of its line and half), merges its bytes, and then either
merges into the youngest open full entry of that line and half or opens a new
one. At the same S3 edge it sets the line's dirty bit, so a line with an
undrained entry is always dirty. A drain writes the whole row in one cycle, so
the read of the read-modify-write is the store's own lookup. A drain never
writes valid or dirty. An entry that has started to drain accepts no further
stores.

A drain that writes its row at the end of cycle *c* stays visible to
forwarding at S3 in cycles *c*\+1 and *c*\+2 and is freed at the end of
*c*\+2. A lookup that read the row before the write reaches S3 by *c*\+1, so
one cycle would be enough at this stage timing, and the second is margin. A
load that hits takes the row of the youngest full entry of its line and half
instead of the macro's.

Drains take the oldest ready entry and keep age order only among full entries
of the same line and half, so one store waiting on a miss does not hold up the
others. Waiting entries do not drain and are not ordered against full entries.
They become full when they take the fill row. Drains use the data macros in
any cycle that no fill row write, lookup read or eviction row read needs
them. A full buffer stops admission, which empties S1, and a drain that the
miss path waits for drops ``req_ready`` once it has waited a cycle (see
`Admission`_).

An entry chosen for a drain in a cycle takes no merge in that cycle. The
store at S3 that would have merged into it opens a new entry instead, built
from the row that the drain writes, and the new entry drains after it in age
order. Without this rule the store's bytes would reach the entry after the
drain had read it, and they would be lost when the entry is freed. For
example, with 256-bit stores to A0 on consecutive edges, the entry of A0 may
drain in the cycle that the second store is at S3. The second store then
takes a new entry, which the next drain writes over the first.

The merged row and mask of a store are written into the entry one edge after
the entry's state, and readers take the pending row in that cycle. Row
equality between entries is registered a cycle early against the row that
each entry will hold, so the drain choice starts from flops. A free entry is
compared as if the store at S3 took it, which keeps the late decision to
open an entry out of these compares. The drain grant closes its entry to the
S3 merge within the cycle, through the open flag that the merge reads.

Stores that miss
----------------

A store that misses keeps only its bytes and mask in a waiting entry of its
miss entry and half. It merges into the youngest open waiting entry of that
miss entry and half, or opens a new one. A new waiting entry starts from the
youngest older waiting entry's bytes and mask and then merges its own bytes.
When the line is written into the data macro, each waiting entry takes the
fill row under its own mask and the way of the fill, and then drains like any
other. If the refill fails, the waiting entries are dropped, counted and
flagged in STATUS, so the buffer never blocks. A store whose S3 falls on the
edge at which the fill engine takes the refill as failed still joins the miss
entry, so a waiting entry that it opens at that edge is dropped with the
others.

A load that waits in a miss entry records which buffer entries are older than
itself and closes the open waiting entry of its miss entry and half, so a
later store opens a new one. An entry that is freed and taken again is
removed from every record. When the load replays it forwards only from the
entries in its record.

Younger entries do not drain before the loads of their line and half have
replayed. A waiting entry is held while its own miss entry has loads waiting
in that half. A new full entry is held while a claimed miss entry of the same
set and way, a filled line whose loads have not all replayed, has loads
waiting in that half. The hold is read from a register, so it is released one
cycle after the last replay. A way-pending miss entry holds no way, and so
holds no full entry.

For example, with only way 0 enabled, line A in way 0 and line B of the same
set not cached, a store to B misses and waits for a way in a waiting entry of
B's miss entry. A later store that hits A opens a full entry for way 0 of the
same row. The two entries belong to different lines, so A's entry drains on
its own, A can be evicted once B's miss entry claims way 0, and B's entry
takes its fill row after that.

Sizing
------

Admission reserves an entry for a store from the edge that raises
``req_ready`` for it, one cycle before its acceptance at edge *n*. The store
fills its entry at S3 (*n*\+3), and the drain writes the row at *n*\+4 at the
earliest. From the next decision on, admission counts the entry as free,
although it stays visible to forwarding until *n*\+6, because a store admitted
on that count is accepted at *n*\+6 at the earliest and reaches S3 at *n*\+9.
The entry is therefore counted in six admission decisions (edges *n*\-1 to
*n*\+4), so one store a cycle needs six entries when every entry drains in the
cycle after it is filled. An entry is counted in one more decision for every
cycle that its drain waits. A drain waits only for the data macros, for older
entries that are ready (one entry drains a cycle), and for loads of its line
that have still to replay. A 256-bit store leaves the data macros free in its
S1 cycle, so in a stream of 256-bit store hits an entry drains in the cycle
after it is filled unless an older one is ready. Admission keeps an entry for
every store that may still open one: the stores in S1, S2 and S3, the one
taken at the edge and the next, five at one store a cycle. That leaves two of
the seven for entries whose drain waits, which is enough for every store
stream that was run, whatever the number of rows in use (see `Throughput`_).

The workload run gives these rates for 256-bit stores alone with each size,
in GB/s. They were measured by ``scripts/store_buffer_sweep.sh`` at
``2b68b0a``, which runs the bench's workload run on copies of the RTL with
``SB_ENTRIES`` changed.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Stores alone
     - 5
     - 6
     - 7 (chosen)
     - 8
   * - Random rows
     - 22.58
     - 26.91
     - 27.10
     - 27.10
   * - Every row in turn
     - 22.62
     - 27.10
     - 27.10
     - 27.10
   * - One row
     - 21.72
     - 27.10
     - 27.10
     - 27.10
   * - One line
     - 21.01
     - 24.71
     - 27.10
     - 27.10
   * - Two lines of one set
     - 16.32
     - 21.72
     - 27.10
     - 27.10
   * - Halves of one line in turn
     - 19.41
     - 23.26
     - 27.10
     - 27.10
   * - Loads and stores in random order
     - 25.96
     - 27.08
     - 27.10
     - 27.10

The requirements accept 4 to 8 entries after trial synthesis. Seven is the
smallest size at which every pattern of the workload run runs at one store a
cycle, so we take seven. The table was measured while a drain still waited
for every store of its set and half in S2 or S3. Without that wait, bench
builds on a copy of the RTL with six entries keep every pattern of the
workload run and every stream of store_streams at one store a cycle (seeds 1
to 20), and five entries do not (22.62 GB/s). We keep seven, which leaves one
entry for drains that wait. Each entry costs about 330
flops plus its forwarding compares and merge, about 1,800 cells: the flow's
synthesis has 69,459 cells with seven entries, against 65,831 with five.

Miss handling
=============

Eight miss entries each track one line and up to four waiting loads, and any
number of waiting stores through the store buffer. A load or store that misses
on a line that already has a miss entry joins it. A miss entry accepts joins
until the fill engine has written its line, or has found its refill failed
after the fourth beat. A later access to the line misses and takes a new miss
entry.

An entry is busy from the S3 edge that takes it until it retires, which is
once its last waiting load has replayed, every waiting store has taken the
fill row or been dropped, and its victim has been read out or found clean.
An entry that has retired while its write-back waits for B is not allocated
again until the B arrives. Claim probes, evictions and fills are picked
oldest entry first, by an age matrix over the miss entries, so no entry is
passed over again and again by entries taken after it.

Victim selection
----------------

The victim way is chosen at the S3 edge that allocates the miss entry, among
the ways that are enabled and not claimed by another miss entry of the set. An
invalid way is taken first (the lowest number), else the way that the tree
pseudo-LRU points to. The way mask used is the one sampled when the request
passed S1 and carried with it.

The pseudo-LRU keeps three bits a set, b0 at the root, b1 for ways 0 and 1 and
b2 for ways 2 and 3. Each bit points at the side that holds the next victim:

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Bit
     - 0 points at
     - 1 points at
   * - b0
     - ways 0 and 1
     - ways 2 and 3
   * - b1
     - way 0
     - way 1
   * - b2
     - way 2
     - way 3

A touch of way *w* turns the two bits on its path away from it. A touch of way
0 sets b0 and b1, way 1 sets b0 and clears b1, way 2 clears b0 and sets b2, and
way 3 clears b0 and b2. Only a hit at a request's first lookup (load or store)
and a fill touch a set. Misses, joins, replays, evictions, walks and parity
invalidations leave the bits alone, and ``rst_n`` clears them. The search
starts at b0 and follows each bit, and where the side that a bit points at
holds no allowed way it takes the other side. For example, with b0 = 1, b2 = 0
and way 2 claimed by another miss, the victim is way 3.

The victim's valid bit is cleared at the claim edge. S3 sees every update of
valid made at an earlier edge, so every later lookup sees the claim and treats
a hit on the claimed way as a miss, and no store can enter the buffer for the
victim once it is chosen. Every store buffer entry for the victim, clean line
or dirty, drains before the victim's dirty bit is read and its rows are read
out.

A claimed way stays claimed until its miss entry retires, which is after the
last waiting load has replayed and every waiting store has taken the fill row.
After the fill the way can hit, but it cannot be chosen as a victim before its
loads have read it.

When the set has no enabled, unclaimed way, for example a fifth miss to one
set or a second miss with three ways disabled, the miss still takes a miss
entry and is marked way pending. A request that misses in a set that already
has a way-pending entry is marked way pending too, even when a way is free,
so that a freed way goes to the miss that has waited longest. Its AR goes out
at once and its R beats are kept in the line buffer.

While one of its enabled ways is not held by another miss entry of the set,
the oldest way-pending entry of the set sends a claim probe through S1 in a
free slot. A younger way-pending entry sends none while an older one with a
good refill waits, even when the older one's ways are all held. Their way
masks differ once a WAY_DISABLE bit has been cleared or ``presetn`` has
returned the mask to every way, and a way that the younger entry took could
be the only one the older entry may use, while the fills of a set go in miss
order. The probe carries the way mask of the original request, sampled
when that request passed S1, which is also the mask of the wait condition. It
reads the set's tags, and its S3 chooses the victim by the rules above and
claims it. A probe that finds no way free at S3 is sent again only once the
wait condition holds again. The fill waits for the claim.

A way-pending entry whose refill fails sends no further claim probe, so it
evicts nothing and causes no write-back. Once its fourth beat has arrived and
no claim probe of it is in flight, the fill engine takes it as a failed
refill (see `Errors`_). A claim made before the error beat stands, and that
way is left invalid. A failed way-pending entry does not make later misses of
its set wait.

Eviction
--------

Once its store buffer entries have drained, a victim's dirty bit is read. A
clean victim needs nothing more. A dirty victim is read out in two row reads
into a 256-bit staging register and written back as one four-beat AW/W burst.
The eviction slot, and so ``axi_awid``, is the index of the miss entry that
claimed the victim. A miss entry that has retired while its write-back waits
for B is not allocated again until the B arrives, so an AXI ID is never reused
while it is in flight, and admission needs no count of eviction slots. The AXI
master queues only the slot index and takes the AW address from the slot's
miss entry, which keeps the victim's tag until the B. W bursts follow the
order of their AWs.

The eviction engine has three stages, so that one victim is checked while the
rows of the victim ahead of it are read and sent:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Stage
     - Work
   * - Check
     - Waits until the victim's store buffer entries have drained and reads
       its dirty bit. A clean victim is done. A dirty victim moves on once
       the read stage is empty, and at that edge its dirty bit is cleared and
       its slot is queued for AW, so the AW goes out ahead of the data.
   * - Read
     - Reads the victim's two rows from its data macro, at most one read
       every other cycle. Each row reaches the macro's read flops two cycles
       after its read and is taken into the staging register there.
   * - Send
     - The staging register sends each row as two 128-bit beats in two
       cycles, lower bytes first.

With reads every other cycle a row arrives just as the row before it sends
its upper beat, so the staging register never has to hold a row back. With
the data macros free the engine sends one line every four cycles, which is
the rate at which W takes it. The dirty bit can be cleared at the check
because the victim's way is already invalid and claimed, so nothing reads
that bit until the fill writes it.

Each beat goes straight from the staging register into the W stage of the AXI
master, an output register and a spare, when that stage has room for it
whether or not ``axi_wready`` is high (at most one of the two is full) and no
earlier write-back still has beats in the line buffer. Otherwise the beat is
written into the eviction half of the line buffer, and so are the remaining
beats of its line. The W reader later sends the buffered beats from the first
of them on, so W keeps both the order of the bursts and the order of the beats
in a burst. The choice is made from flops, so ``axi_wready`` never reaches the
buffer's write port. For example, with ``axi_wready`` held low when a line
arrives, its beats 0 and 1 wait in the output register and the spare, and
beats 2 and 3 go into the buffer. The next line then goes into the buffer
whole, and W sends it after the first.

The buffer has one write port, shared by R beats and buffered eviction beats.
R beats wait in a two-beat buffer in the AXI master while an eviction beat is
written, so ``axi_rready`` can fall, but only while W is busy. A beat register
loads ``axi_rid``, ``axi_rdata`` and ``axi_rresp`` whenever it is free, and
only its valid bit follows ``axi_rvalid``, so that ``axi_rvalid`` drives a
few flops and not the enables of 256 data flops. The buffer's one read port is
shared by the fill engine, which reads the four beats of a line in fill steps
0 to 3, and the W reader, which waits during those steps.

A write-back of a line is open from the edge at which its way is claimed as a
victim until its B response, and a refill of that line waits while one is
open, because AXI does not order a read after a write. The miss entry keeps
the victim's tag for this compare from the claim on. A victim that turns out
clean once its store buffer entries have drained closes at that point.

Refill
------

Refills are four-beat INCR bursts from the line start, with ``axi_arid`` equal
to the miss entry. R beats of different IDs may interleave and are written
into the fill half of the buffer by ID and beat. A miss is taken at edge
*n*\+3 and its AR is registered onto the AXI pins at *n*\+4.

One fill engine writes each complete line, one line at a time, once the victim
has been sent or found clean and its store buffer entries have drained. The
store buffer compares the set and way of every miss entry against its full
rows that wait for a drain, and the engine only selects the result of its
own entry, or of the next one during its last write. Among
complete lines the oldest goes first, and lines of one set are filled in the
order in which they missed, so a line whose data came early waits for an older
line of its set. Since misses that wait for a way also claim in that order,
their loads are answered in the order in which they missed. The order is kept
as one bit for each pair of miss entries. When an entry is taken, it records
the older entries of its set that still wait for their fill, and a bit is
cleared at the edge at which that fill enters step 4 or is found failed. The
pick thus reads only flops, and the next line of the set can still be picked
during the last write of the one before. The engine drops
``req_ready`` and takes the macros once no request is in S1 and no request of
its set is in S2 or S3, so every lookup that read the old tags has passed S3
and its store buffer entry exists. It holds the macros for five cycles and
reads one beat of the line buffer in each of the first four:


.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Step
     - Work
   * - 0
     - Tag row read. Beat 0 read from the line buffer.
   * - 1
     - Gap. Beat 1 read, beat 0 held in a register.
   * - 2
     - Row 0 (beats 0 and 1) written into the victim way, tag written (a
       read-modify-write of the tag row). Waiting store buffer entries of
       row 0 take the fill row. Beat 2 read.
   * - 3
     - Gap. Beat 3 read, beat 2 held.
   * - 4
     - Row 1 written, waiting entries of row 1 take the fill row. At this
       edge the valid bit is set, the dirty bit is set if a store waited on
       the miss entry and cleared otherwise, and the LRU is touched.

Replays of other, already filled entries and probes may use the gap steps,
since they read lines that the fill leaves alone. The loads of the entry being
filled replay only after step 4, because a replay needs its entry to be
marked filled, which happens at the step 4 edge. The valid bit is set only at
the edge that writes the second row, so no lookup can hit the line before both
rows are in the macro. The dirty bit comes from a count of stores kept in the
miss entry, not from the store buffer, because a waiting entry may already
have drained by then. The count saturates at 255, so a line with more stores
still comes out dirty.
A second fill can follow at once only when no request is in the pipeline, and
otherwise waits for ``req_ready`` to fall again.

Under a stream of misses back-to-back fills would keep ``req_ready`` low until
the last complete line is written, and the next misses would only then send
their ARs. So the engine waits four cycles after a fill before it asks for the
macros again, when a request that cannot join a line in refill was refused
two cycles before the fill's last step, and at least four miss entries are
free. The refused request's line is registered and compared with every miss
entry's line in the next cycle, so ``req_addr`` drives only flops for this
decision and the admission path keeps its load. ``req_ready`` then stays
high for four cycles and lets up to four requests in, and their refills arrive
while the engine fills the lines ahead of them. A request for a line that
waits for its fill does not cause the pause, because it would only join that
line and wait longer.

The waiting loads then replay through S1, lowest miss entry and slot first,
in cycles without a new request, and hit.

Miss rate
---------

We state a sustained miss rate of at least one line per eight cycles with
every victim dirty. Each line needs a request slot, the fill engine's five
cycles on the macros and a replay, which takes a fill gap. A dirty victim adds
two row reads and four W beats. While W has room, the line buffer's write port
carries only the four R beats of each line and its read port only the four
fill beats. The eviction engine sends a line every four cycles, and the AXI
read channel moves one line every four cycles (13.6 GB/s). The fill engine
sets the rate: five cycles on the macros for each line, and a pause of seven
cycles for every four lines while the next four requests come in (four cycles
of waiting, then its check, S1 emptying and the engage), so 27 cycles for four
lines, or 0.148 lines a cycle at best.

The bench run ``+test=miss`` measures the rate with dirty victims between the
first and the last refill of its window (128 lines, the fabric answering in 1
to 3 cycles with every ready high) and fails below 0.125, and the workload
run prints the rate of its own mix, in which a quarter of the victims are
dirty.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Misses (bench)
     - First design
     - This design
     - Stated
   * - Every victim dirty (``+test=miss``)
     - 0.113 lines a cycle
     - 0.145 lines a cycle, 6.9 cycles a line
     - at least 0.125
   * - Workload mix
     - 0.121
     - 0.145
     -

The first design wrote every eviction into the line buffer through one staging
register, one victim at a time, and chained fills while requests waited. In
the window of ``+test=miss`` it took 8.8 cycles a line. The buffer's write
port was busy in 89% of the cycles (501 R beats and 492 eviction halves in
1,119 cycles), and R beats waited in 153 of them. The eviction engine was idle
in only 9 cycles, because a victim took nine cycles from check to last beat,
and misses came in batches of eight whose refills arrived while the fill
engine stood idle. Sending the beats straight to W took the 153 stalls away
(0.116), overlapping the victims brought the engine to four cycles a line
(0.123), and the pause after a fill overlapped the refills of the next misses
with the fills (0.143). The three changes cost 2,418 cells in synthesis
(63,420 to 65,838) and 191 um2. As first built, the pause compared the pins of
the refused request with every miss line and the fill order compared the sets
of all miss entries in the cycle of the pick. Both lengthened the admission
path and the fill pick at placement (worst setup slack -48.5 ps, into
``ready_q``), so both were moved onto flops, as described in `Refill`_. That
gave 0.145 (875 cycles for the window) for 22 um2 more, and the starting
utilization in the fixed outline is now 53.6% (53.0% for the first design). In
the window the write port carries only the 502 R beats, no R beat waits, and
all 503 W beats come from the staging register.

Errors
======

An ``rresp`` or ``bresp`` of SLVERR or DECERR is an error. An error on any R
beat of a refill leaves the line invalid. The miss entry still takes every
beat of its burst, and the fill engine looks at it only after the fourth, so
the entry cannot retire and its ID cannot be reused while beats of the failed
burst are due. The fill engine then writes nothing and marks the entry, which
stops its joins. The loads that joined before are answered with ``rsp_err``
through the replay slot, since the response port cannot stall, and a later
access to the line misses and fetches it again. The waiting stores are dropped
and counted one a cycle, at most 255 for one refill because the store count
saturates. The claimed way stays invalid. A B error means that the
written-back data is lost, and it is counted and flagged.

A lookup, replay or probe that finds a valid way with bad tag parity clears
that way's valid and dirty bits and treats the way as a miss. PARITY_ERRORS
counts one for such a pass through S3 however many ways are bad. A clean line,
one with no store since its fill, is then simply fetched again. A dirty line
cannot be written back because its address is lost, so its data is dropped and
STATUS.UNCORRECTABLE is set. A store hit sets the dirty bit at its own S3
edge, so a line with an undrained store buffer entry is dirty, and a store
that was answered is never lost without the flag. Such an entry may still
drain into the now invalid way, which does no harm, and a later fill of that
way waits for the drain. A replay can only miss when a parity error has
cleared its line after the fill, and it is answered with ``rsp_err``.

Way disable
===========

Setting a bit in WAY_DISABLE stops allocation into that way for every request
admitted after the APB write has completed, because the mask is sampled at S1.
The change is seen on the free-running clock, so it also wakes a sleeping miss
path. A walk then writes back every dirty line of the way and invalidates
every line of it. It starts only after every miss entry that was valid at the
change, or was allocated in the three cycles after it, has retired. Those
cover every request admitted with the old mask, so no refill can land behind
the walk.

The walk steps through every set and every walked way. It skips invalid
lines and ways that have been enabled again. For each valid line it sends a
walk probe through S1 in a free slot, with a miss entry free beyond those
reserved for requests (see `Admission`_), and keeps its position until the
probe is taken. The probe takes a miss entry with no refill, claims the line
as its victim, and the eviction engine writes it back if it is dirty, with
``axi_awid`` equal to that entry. The entry takes no joins, so a later access
to the line misses, takes a miss entry of its own and waits for the
write-back's B like any refill of a victim line. A walk probe that finds its
line invalid, or with bad parity, at S3 takes no entry. Claim probes of
way-pending misses go ahead of walk probes. A pending or running walk, and
every open write-back, counts as busy, which keeps the miss path awake, and
STATUS.WALK shows the walk. The way may still hit until the walk has passed
its set. After the walk the way holds no line and is never allocated while
disabled. A value that would disable all four ways is refused.

A bit that is set while a walk is pending or running restarts the walk. It
waits again for the miss entries valid at the new change and those allocated
in the three cycles after it, and then passes every set from set 0 for every
walked way, the new one included. This covers lines that entered a way while
it was enabled between two writes. STATUS.WALK falls at the last walk step,
two cycles before that step's probe clears its valid bit at S3. An APB read of
STATUS cannot see the difference, because the snapshot is taken later.

Sleep control
=============

ASAP7 has no power switches, so we apply the run-time power gating policies of
"Cache Controller Design With Run-time Power Gating", section 4 (Dynamic
Sleeping Control Policy) to clock gates instead of power gates. The miss path
is clocked through four ICG cells behind the wrapper ``l1d_clock_gate``, with
the test enable on ``scan_en`` and one enable for all four: ``u_gate_miss``
(miss entries and the fill, eviction and walk engines), ``u_gate_axi`` (AXI
master), and ``u_gate_buffer_write`` and ``u_gate_buffer_read`` (the two ports
of the line buffer). The controller is ``l1d_sleep_ctrl``.

The miss path is busy while any miss entry (with its waiting loads and
stores), eviction, open write-back, pending or running walk, or AXI
transaction is outstanding, and it never sleeps then. A wake is a miss found
at S3, a walk probe that takes a line, or a newly set WAY_DISABLE bit. The
gate enable is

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

Both handshakes use toggles. The APB side sends a new request only after the
previous one has been acknowledged, and the acknowledge follows the request
also while the receiving side is in reset, so a request cut short by a reset
is never taken for a later one. Events are registered once before they are
counted, so a counter changes one ``clk`` cycle after its event.

Each reset pin goes through a synchroniser on its own clock with asynchronous
assertion and a two-flop synchronous release, bypassed when ``scan_mode`` is 1.
Every other flop uses a synchronous reset, because the ASAP7 scan flops have no
asynchronous reset. The ``clk``-side copy of the configuration is the
exception. It is reset only by ``presetn``, brought into the ``clk`` domain by
a plain two-flop synchroniser with no asynchronous clear, so that both its
assertion and its release are synchronous to ``clk``. The shortest
``presetn`` pulse is one ``pclk`` period. ``rst_n`` also passes a reset
synchroniser on ``pclk`` and one more flop, which tell the APB slave that the
core is in reset. That flop decides one edge ahead of the registered APB
outcome, so the synchroniser's output also forces ``apb_pslverr`` and zero
``apb_prdata`` on a STATUS or counter read that completes while it is
asserted. Its asynchronous clear makes this a path from ``rst_n`` to the two
ports, which the timer does not follow through the clear. From the
synchroniser's output on it is a ``pclk`` path under the APB output budget. Registers that hold only data qualified by a valid bit have
no reset.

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
       configuration copy is kept, and configuration writes still complete
       because the copy is not in the core reset.
     - Registers kept. A read of STATUS or a counter returns 0 with
       ``apb_pslverr`` and never hangs.
   * - ``presetn`` alone
     - The configuration copy returns to its defaults (policy 0, thresholds
       0x10 and 0x08, all ways enabled) within three ``clk`` edges of the
       assertion. The cache goes on.
     - Registers return to their defaults. ``apb_pready`` falls at the first
       ``pclk`` edge after the assertion and stays low.
   * - Both
     - as ``rst_n`` alone, with the configuration copy at its defaults
     - as ``presetn`` alone

``apb_pready`` comes straight from a flop that the APB reset clears at the
next ``pclk`` edge. It is not gated by the reset itself, because a path from
``presetn`` to the pin could not meet the crossing bound of 1.176 ns behind
the 5 ns APB output delay. An access whose ``apb_pready`` was already high
when ``presetn`` asserts therefore completes at that edge, with the outcome
decided before the reset.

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
   * - Standard cells, first synthesis (67,979 cells, 9,673 flops, six
       store buffer entries)
     -
     -
     - 8,500
   * - Core at 53%, from the first synthesis
     - 243.0 x 162.0
     -
     - 39,362
   * - Standard cells and taps, measured in the synthesis at RTL freeze
       (63,570 cells, five store buffer entries)
     -
     -
     - 8,086
   * - Core at 53%, from the measured cell area (fixed outline)
     - 240.57 x 160.38
     -
     - 38,583
   * - Standard cells and taps, synthesis of the RTL as it is now (71,673
       cells, seven store buffer entries), 54.9% of the fixed core
     -
     -
     - 8,821

Each 1,000 um2 of cells more or less moves the outline by about 6 um in width
and 4 um in height. The synthesis at RTL freeze came out about 60% above the
cell estimate, so the outline is 240.57 x 160.38 um (die 242.73 x 162.54 um)
rather than 222 x 148 um. It stays fixed from here on: later netlists are
placed in it, and their utilization is reported against 53% (the request
capture change of `Lookup pipeline`_ gave 63,451 cells and 8,080 um2, 53.0%,
the RTL of the fourth change in `Changes after RTL freeze`_ 69,459 cells and
8,641 um2, 54.4%, that of the fifth 71,222 cells and 8,767 um2, 54.8%, and
the RTL as it is now 71,673 cells and 8,821 um2, 54.9%).
The band below
the macro row is 76.4 um tall.

Macro placement
---------------

All macro pins are on the macro's west edge, on M4, and a macro blocks M1 to
M4, so a wire can cross a macro only on M5 to M7. The four data macros stand
in one row flush with the north edge. The outer ways face the channels: way 0
(mirrored, pins east) faces channel A and way 3 (pins west) faces channel B.
The inner ways face the gap at the middle: way 1 (mirrored, pins east) and
way 2 (pins west). The two tag macros are stacked in the middle of the gap,
tag 0 flush north with its pins west and tag 1 below it, mirrored, with its
pins east. A gap of 2.016 um (42 M4 tracks) between the two is filled by
their halos, so no wire runs along the edge of the other macro, and the
macro origins sit on the M4 pitch, so every macro pin is on a track. The gap
thus has three parts: a west and an east strip of 10.1 um beside the tags,
each with the write-data pins of one inner way and the pins of one tag, and
the foot of the gap below tag 1, 37.0 um wide and 38.8 um tall.

The ``rd_out`` pins take the lower 37 um of a data macro, so the 256 read
flops of an outer way stand in its channel and those of the inner ways in the
foot of the gap, beside the pins. The write-data drivers stand beside the
``wd_in`` pins above them. The tag read flops, the compare logic and the
valid, dirty and replacement flops that feed it sit in the foot too, so the
hit vector reaches the inner ways' read flops over a few micrometres and
those of the outer ways over about 85 um, plus up to 37 um along their
column. The wake enable reaches the miss-path clock gates over about 50 um.

The first layout had ways 1 and 2 facing the channels, with their backs to
the gap. The lookup logic between them then sat in the gap and under the
row, and the global router led 1,522 nets more than 20 um around the inner
ways on M5 to M7 (133,579 um of detour; with the inner ways turned and the
tags centred, the first global route after the clock tree has 159 nets more
than 20 um over their half perimeter, one of them more than 40 um, and 0.83 m
of wire instead of 0.93 m). The inner ways are therefore turned to face the
gap.

The row needs at least 4 x 33.25 + 2 x 25 + 16.72 + 10 = 209.7 um. Ways 0
and 3 stand flush with the west and east edges, and the width beyond that
minimum is shared equally by the two channels and the gap. In the fixed
240.57 um core this gives channels of 35.28 um and a gap of 37.0 um, 10.1 um
on each side of the tags. A channel now serves the pins of one way and a
strip those of one way and one tag (about 400 nets), so the strips are the
narrowest passage. The keep-outs are:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Region
     - Keep-out
   * - Every macro
     - Halo of 1 um, no rows
   * - Channels A and B, over the height of the macro row
     - Placement density at most 60%
   * - West and east strips of the gap, over the height of the macro row
       (the outer 10.1 um of the foot on each side included)
     - Placement density at most 60%
   * - Foot of the gap under the tags, 16.7 um wide
     - None: the placer's target density (62%)

Below the row a band about 76 um tall runs
from west to east. It holds the request flops and store aligner at the west
edge, the store buffer and the S3 merge in the middle, the aligner and output
flops at the east edge, and in the south centre the miss path, the line
buffer (flush south) and the AXI flops beside the AXI pins. The two
line-buffer macros abut near the middle, with their shared edge at a fixed
phase of the 8 um M9 strap pitch so that the via stacks reach the M4 supply
pins of both. The APB domain sits near its pins over channel A. Orientations,
halos and pin ranges are set by scripts that find the macros and ports by
query.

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
     - over channels A and B, 31 um each
     - 7 (APB), 18 (scan)

Every edge has at least four tracks per pin on one layer, so pins can keep a
free track between neighbours and still leave the second pin layer of the
edge (M6 or M7) unused. ``clk`` sits at the middle of the north edge, above
tag 0, so its first root buffer stands in a strip of the gap beside the tag.
The APB pins, ``pclk`` and ``presetn`` sit over channel A, and the scan pins
and ``rst_n`` over channel B.

Clock tree
==========

The ``clk`` trunk runs from the pin over the tags, down the gap and along the
band on M5 to M7, with leaves on the lower layers. A leaf net is routed on M2
to M4, which a macro blocks, so no leaf may serve flops on both sides of a
macro: a flop that its leaf buffer reaches only round a macro is moved to a
leaf of the same clock and gate that reaches it directly, or such flops get a
leaf buffer of their own beside them. Nor may a leaf serve groups of flops
more than 25 um apart (the nearest flops of two groups): each group but the
one nearest the leaf buffer gets a leaf buffer of its own at its centre,
hung as a leaf split off at a macro is. At least 95% of the length of every
non-leaf clock net stays on M5 to M7. The nets that drive the macro clock
pins are routed on the trunk layers down to the via stack at the pin as well,
so they meet the rule whether or not they count as leaves.

The trunk nets are routed first and alone, with M2 to M4 blocked except within
0.15 um of their pins, so that between the via stacks at their pins they run
on M5 to M7; the other nets are then routed round them. A tree cell that is
the only load of a net stands about 10 um (at least 8 um) from that net's
driver, or at the centre of its own loads where they are nearer, so that
the net has wire on the trunk layers between its two via stacks: each via
stack leaves up to about 0.2 um of wire below M5, and a 4.4 um net between
two delay buffers held 91% on M5 to M7. The buffers that drive the leaf
buffers of a branch net in groups of four are BUFx6f, whose 0.32 um output
pin gives the router less room below M5 than the 0.64 um pin of a BUFx12f.

The placed and routed runs report the measured share of every non-leaf net,
and it is handed over with the layout.

The macro clock pins are at the top of each macro's pin edge, close to the
north edge. The plan took them from one tree level higher than the flops, to
clock them about 50 ps early and cover their 50 ps input hold by skew. As
built, each macro's own buffer hangs beside the parent of the leaf buffer
nearest its pin, so the pin is clocked at the level of the register clock
pins and not early. Two levels up overloaded the quarter-die trunk nets, and
an early clock takes its lead from the setup slack of the address and
write-data inputs, which are the tight side of the macros at this floorplan
("Blantyre-L1D design review", finding R8). The arrivals against the
registers' mean on the final database of the run at ``83e6b5f``
(runs/signoff_eco_retry, ``make macro-paths``) are:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Macros
     - SS (ps)
     - FF (ps)
   * - data ways 0 to 3
     - +3.9 to +16.4
     - +6.6 to +22.2
   * - tags 0 and 1
     - -11.4 to +16.1
     - -1.8 to +21.8
   * - line buffer, both halves
     - +27.6 to +38.2
     - +15.7 to +26.2

The registers' mean is 314.7 ps at SS and 186.3 ps at FF. The macros' input
hold at FF keeps 5.6 ps or more, and their inputs keep 48.7 ps or more of
setup at SS.

Each macro clock pin gets a buffer of its own on the input net of the tree
buffer one level above the leaf buffer nearest the pin, placed beside that
tree buffer, whose input net reaches the spot already. A pin more than
30 um from it gets a second buffer at the pin, so that the long wire carries
a buffer input and not the macro's clock pin. A leaf split off for flops on
the far side of a macro hangs on the net above the nearest leaf of the same
clock and gate. A ``pclk`` branch net longer than 60 um gets a repeater at
the centre of its far loads. The ``clk`` trees get none, because a repeater
would delay its subtree by a stage against the balanced register tree.

The miss-path clock gates sit in the south centre, each driving a leaf tree of
the miss path. Their flops must be clocked with the ungated ones on the routed
wires, not only on placement estimates, so each tree's insertion delay is
measured on the first global routes at SS and FF. The RTL instantiates the
gates as ``ICGx1``, and the tree stage sizes the two register gates (miss path
and AXI master) to ``ICGx4``, because each drives its own root buffer about
10 um away. Once the tree is built, a register gate whose flops come more than
32 ps after the register tree's on average at SS, on placement estimates, has
its clock pin moved up by one tree cell. The estimates do not see a trunk
net go round a macro, and the AXI gate's tree crosses the line buffer, so
the rule is applied once more on the first global routes, before any
repair, to a gate whose flops come more than 28 ps after the register
tree's there. In place of its old driver, that gate takes a copy of the
buffer that drives the old driver, placed beside the original, so that the
other loads of the original's net keep their wire. The enable of either gate is a critical path, so a gate is
moved only when its tree is most of a stage late.

The miss-path, AXI and line-buffer gates take their enable from
``status_awake``, which the status logic at the APB pins reads as well. The
placer puts the last four gates of that signal beside the status logic,
about 130 um from the clock gates, and the enable then runs out to them and
back through six buffers. After the last threshold-voltage swaps on the
routed database, a clock gate whose enable has less than 20 ps of setup gets
a copy of those four gates of its own, placed at the median of their inputs
and the clock gates, and the status logic keeps the originals. A register
that the repair after the copy still leaves under 10 ps of setup gets a
``BUFx4`` on its clock pin, provided that the paths it launches keep 50 ps and
its inputs 25 ps of hold. In the signed-off layout (runs/signoff_enable_copies)
that was ``ready_q``, with 261 ps of setup after it and 28 ps of hold before
it, and the buffer clocks it 30 ps later at SS.
The line buffer's write gate drives a buffer at each of its two macro pins,
which stand 16.7 um apart. The ``pclk`` tree is small
and follows the APB domain, whose flops stand in channel A and, for the
configuration copies and the reset synchronisers, in channel B.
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

The grid is M1 and M2 rails under M9 straps (1.6 um wide, a VDD and a VSS
strap every 8 um), with via stacks from the rails and from the macros' M4
supply pins up to M9. Each stack is two cuts wide, so that its landing pads
on M3 to M8 block a few tracks, not the whole width of the strap, and stay
within the deck's width rules. M8 carries no strap: it runs parallel to the
rails, and over the macros its via arrays met the stacks' cuts. The block's
``VDD`` and ``VSS`` pins are on M9.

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
   * - M9 pins and straps
     - 7 mV
     - 1/3
   * - Via stacks, M1 and M2 rails
     - 14 mV
     - 2/3
   * - Total (3% of 0.7 V)
     - 21 mV
     -

The rails carry the largest share because ASAP7 rails are thin. The data
macros draw about 5.7 mA each through their own stacks, so every M9 strap that
crosses a macro drops a stack to its M4 pins. The 3% is the block's own share,
counted from its M9 pins. The chip's grid above them has its own budget, since
the drops add.

Test and scan
=============

Full scan uses 16 chains. Chains 0 to 14 are on ``clk`` and chain 15 on
``pclk``, so no chain crosses a domain. Flops are mapped to DFFHQN and swapped
to scan flops by an OpenDB script, and chains are stitched by location.
``scan_mode`` bypasses the reset synchronisers and ``scan_en`` holds the
clock gates open. The six flops of the three reset synchronisers have an
asynchronous clear and no scan equivalent, so they stay out of the chains. A
Python reference model and the self-checking SystemVerilog
testbench are written from this specification and the interface document.

Protocol rules settled by the model checks
==========================================

The miss path and the lookup pipeline were model-checked in Murphi before
their RTL was written. The models, their sizes and what they leave out are
described in "Protocol models". They check that every line has one owner at a
time (a way, a miss entry or a write-back), that every load returns the
youngest older store to each byte or else memory's value, that AXI reads of a
line follow its write-back, and that no state deadlocks.

The rules below decide the cases where requests meet. Each counterexample of
the models is a directed case of the bench run ``+test=protocol``, and the
table names the model run that fails without the rule.

.. list-table::
   :header-rows: 1
   :widths: 50 30 20

   * - Rule
     - Case that it settles
     - Model run
   * - A write-back of a line is open from the edge its dirty victim is
       claimed until its B response, and a refill of the line waits while one
       is open. A victim found clean after its drains closes at once.
     - A refill that is issued between the claim and the AW of the line's
       write-back
     - ``b_wait_from_slot``, ``no_b_wait``
   * - The victim's valid bit clears at the claim edge, and S3 sees every
       update of valid made at an earlier edge.
     - A store to the victim already in the pipeline
     - ``no_claim``, ``valid_clears_late``
   * - A drain written in cycle *c* stays visible to forwarding in cycles
       *c*\+1 and *c*\+2. One cycle is the minimum at this stage timing, the
       second is margin.
     - A load that read the row just before the drain
     - ``window_0``
   * - A waiting load records the older store buffer entries and closes the
       open entry for its row. It forwards only from its record at the replay.
     - A younger store to the bytes of a waiting load
     - ``no_load_record``
   * - A new entry for a row with an older waiting entry starts from the
       youngest older entry's bytes and mask.
     - Store, load, store to one row of a missing line
     - ``no_inherit``
   * - The fill engine takes the macros only when no request of its set is
       in S2 or S3. It writes the rows before it sets the valid bit.
     - A store that misses while its line is being filled
     - ``lock_no_wait``
   * - A store never merges into an entry in the cycle that entry drains.
     - Two partial stores to one byte on consecutive cycles
     - ``merge_while_draining``
   * - A filled way stays claimed until the last waiting load of its miss
       entry has replayed.
     - A filled line evicted before its loads replay
     - ``no_pin``
   * - Admission counts the load slots of every miss entry that can be joined,
       not only free miss entries.
     - A fifth load to a line whose miss entry has four loads
     - ``admit_any_entry``
   * - A request never waits at S1 ahead of a replay.
     - A request held for a miss entry that only a replay can free
     - ``request_before_replay``
   * - The dirty bit written by a fill comes from the miss entry's store
       count.
     - A waiting store entry that drained before the tag write
     - first draft of the pipeline model
   * - The way mask is sampled at S1, and the walk waits for every miss entry
       of a request admitted with the old mask.
     - WAY_DISABLE written with a request in flight
     - not modelled

The models were written before the RTL, and the RTL settles three of these
points differently. The models still hold the earlier choices and were not
changed with the RTL, so for these points the bench runs are the check.

* Eviction slots are not separate from the miss entries. The slot, and
  ``axi_awid``, is the index of the miss entry that claimed the victim, and an
  entry is not allocated again until its write-back's B has arrived. The
  write-back is still open from the claim edge, as the models require.
* No lookup waits at S1. Admission is decided when ``req_ready`` is set and
  reserves what the request may need, so the case of ``request_before_replay``
  cannot arise. Replays take S1 in cycles without a new request, and
  ``req_ready`` falls once a replay has waited a cycle.
* Admission does not count free ways. A miss that finds none takes a way-pending
  miss entry and claims a way later through a claim probe (see `Victim
  selection`_). With two miss entries and two ways the models cannot reach
  this case, so it is covered by the bench runs ``miss``, ``store_buffer``,
  ``errors`` and ``way_disable``, including the cases N3, N6 and N9 of
  "Blantyre-L1D design review".

Changes after RTL freeze
========================

The RTL is frozen at commit ``172d023`` (the last change under ``rtl/``, which
set ``SB_ENTRIES`` to 5). Its synthesis with the flow of ``fd62f40``, which
maps register arrays to flops first (runs/rtl_names), has 63,570 cells
(sign-off ``size``), 8,086 um2 of standard cells and 12,362 um2 of macros.
At the starting utilization of 53% this gives a core of 240.570 x 160.380 um
and, with the 1.08 um margin, a die of 242.730 x 162.540 um: 1.50 to 1,
wider than tall (floorplan stage, runs/signoff_full). The first synthesis
of the same RTL had 64,922 cells and gave a core of 241.164 x 160.650 um.
The outline is fixed from here on (``CORE_SIZE`` in flow/config.mk), and the
sign-off holds the die area to it. Later RTL changes need a reason from a
report, a review or a failing test, named in their commit. Two have been
made since. ``e3450c2`` loads the request word under the registered ready
alone, because ``req_valid`` drove the enables of the whole word and was the
worst setup path of runs/signoff_clean. ``e06ec1b`` does the same for the R
beat registers (only their valid bits follow ``axi_rvalid``) and forms the
ready decision for no request, a store and a load ahead, with the request
pins selecting last, because ``axi_rvalid`` and ``req_addr`` into these flops
were the failing setup paths of runs/signoff_turned. Synthesis now gives
63,420 cells and 8,082 um2 (53.0% of the fixed core). The core should hold
``req_*`` steady while ``req_valid`` is low, and the interconnect the R channel
while ``axi_rvalid`` is low, since these flops follow the pins in idle cycles
(doc/integration.rst).

A third change, after the run at ``51a1fea``, reworks the refill and
eviction path because the bench's dirty-miss rate (0.113) failed its
goal of 0.125 (``1e63a1b``, ``0efe50d``, merged at ``1a23987``). Eviction beats
now go from the staging register straight to W while W has room, so the
line buffer's write port carries only R beats. The eviction engine checks
the next victim while it sends the one before, and the fill engine pauses
for four cycles after a fill when a refused request waits and half the
miss entries are free. Lines of one set are filled in the order they
missed. The last point also fixes a fault of the earlier RTL: the bench's
N6 check in ``+test=miss`` fails at seeds 2, 8 and 12 of 16 on the RTL of
release 1.0 and of the run at ``51a1fea`` (a later miss of a set whose data
came first was answered ahead of a miss waiting for a way), while the
sign-off runs seed 1 only, where it passes. With the change every test
passes at seeds 1 to 16 and the rate is 0.145. Synthesis gives 65,839
cells (20,449 um2, 53.6% of the fixed core), and at placement setup WNS is
-3.2 ps against -5.4 ps for the earlier RTL. Its first full run was
stopped after a detailed route that left 23 markers among the west
request pins (runs/signoff_miss_path); the hold repairs had packed the
rows there with the buffers of the input ports. With those buffers padded
when they are legalized (``446764b``), the run at ``446764b`` routed to 0
markers and reached the sign-off (runs/signoff_port_chains).

The fourth change (``588dd09``) mends three faults found at the block's ports
and sizes the store buffer for the store patterns of the workload run. A store
whose S3 met the edge at which its line's refill was taken as failed left a
waiting entry that later drained into another line. A younger way-pending
entry with a wider way mask could take the only way that an older one may use,
which hung the set. A STATUS or counter read that ``rst_n`` met in its last
two ``pclk`` cycles returned the count from before the reset. Each has a bench
check that fails on the earlier RTL. ``SB_ENTRIES`` went from 5 to 7 (see
`Sizing`_). Synthesis gives 69,459 cells (21,003 um2, 54.4% of the fixed
core).

The fifth change (``c2f134e``) brings 256-bit stores that move among three or
more rows of one set to one request a cycle. A drain used to wait while a
store of its set and half was in S2 or S3, whatever its line. In such streams
every row in use then kept a valid entry, and admission ran short of the seven
entries: the testbench run store_streams took up to 1,305 cycles for 1,000
stores (20.85 GB/s) and up to 1,047 cycles in a 1:1 mix with loads, against
the target of 27.0 GB/s (runs/store_streams). Now the entry chosen for a drain
takes no merge in that cycle, and the store opens a new entry from its row
(see `Store buffer`_). This is the rule that the lookup pipeline model was
checked with, so the RTL no longer differs from the models on this point.
Every stream takes 1,004 cycles (27.10 GB/s) at seeds 1 to 100. Stores no
longer gather in stalled entries, so seed 1 of the workload run writes 9,964
rows by drains against 6,190. The flow's synthesis gives 71,222 cells
(21,128 um2, 54.8% of the fixed core) against 69,459 (21,003 um2) for the
RTL before. The store buffer alone maps to 190 fewer cells, and seven flops
are removed, so the increase comes from the mapping of the rest of the flat
netlist. In that netlist at SS with the derates, ideal clocks and no wires,
the new path from the drain choice through the merge decision at S3 keeps at
least 178 ps of setup slack (at the replay record in the miss unit), against
45 ps for the worst path of the block (``ready_q``).

The sixth change takes the fill engine's choice of line out of the
path to ``req_ready``. The first placement of the fifth change missed setup
at SS by 83.0 ps (``make cts`` at ``57b48cd``), from ``miss_valid``,
``need_evict`` and the fill entry into ``ready_q`` and the fill state. There
the pick of the next fill selected a line's set and way, the store buffer
compared them against its seven entries, and a pending row both held off the
fill and raised the starvation term of ``req_ready``. Now the store buffer
compares all eight miss entries at once and the engine selects one result,
so neither the pick nor the fill entry's multiplexer is in series with the
compares. The outputs are unchanged, which scripts/rtl_equiv.sh proves
against the RTL before: with the registers paired by name, the next state
of every register and every output are equal functions over the flattened
RTL. On the synthesized netlist without wires, ``ready_q`` keeps
119.9 ps of setup slack against 44.9 ps, and the fill state 298 ps. Synthesis
gives 71,673 cells (21,183 um2, 54.9% of the fixed core), 451 more than
the RTL before, for the compares of all eight miss entries. Its first
layout meets setup at SS by 13.5 ps and misses the port skew of ``clk`` and
the clock transition at one leaf of the AXI clock gate's tree
(runs/signoff_ready_path).
