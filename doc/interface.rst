======================
Blantyre-L1D interface
======================

The cache talks to the core through a request port on the west edge and a
response port on the east edge, to the fabric through an AXI4 master on the
south edge, and to the system's control bus through an APB4 slave on the north
edge. This document gives what a testbench sees at these ports and registers.
The design behind them is in "Blantyre-L1D specification".

Bytes are little-endian throughout. Byte *k* of an access is the byte at
address ``req_addr`` + *k* and sits in bits 8\ *k*\+7 to 8\ *k* of
``req_wdata`` or ``rsp_data``.

Ports
=====

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 12 56

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 850 MHz (1.176 ns). 100 MHz in scan shift.
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low. Asserts asynchronously, released internally in
       step with ``clk``.
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz (10 ns), asynchronous to ``clk``.
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low. At least one ``pclk`` period long.

``clk`` must run while either reset is asserted, because the flops behind
the reset synchronisers have synchronous resets. ``clk`` may be stopped
between APB accesses. A configuration write or a read of STATUS or a counter
started while ``clk`` is stopped waits for it, because the registers cross
into the ``clk`` domain. ``pclk`` may be stopped between APB accesses, and the
cache then keeps the configuration it has.

Requests (west)
---------------

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 12 56

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``req_valid``
     - in
     - 1
     - ``clk``
     - A request is presented.
   * - ``req_ready``
     - out
     - 1
     - ``clk``
     - The cache takes the presented request at the next rising edge. The
       AND of a flop (``ready_q``) and the synchronised ``rst_n``, so it is
       low while that reset is asserted.
   * - ``req_write``
     - in
     - 1
     - ``clk``
     - 1 for a store, 0 for a load.
   * - ``req_size``
     - in
     - 3
     - ``clk``
     - log2 of the access length in bytes, 0 (1 byte) to 5 (32 bytes).
   * - ``req_addr``
     - in
     - 40
     - ``clk``
     - Byte address, aligned to the access length.
   * - ``req_id``
     - in
     - 6
     - ``clk``
     - Returned unchanged with the response.
   * - ``req_wdata``
     - in
     - 256
     - ``clk``
     - Store data, right-justified. Bits above the access length and the
       whole bus on a load are ignored.

Responses (east)
----------------

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 12 56

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``rsp_valid``
     - out
     - 1
     - ``clk``
     - A response is presented for this one cycle. Driven from a flop.
   * - ``rsp_id``
     - out
     - 6
     - ``clk``
     - ``req_id`` of the answered request.
   * - ``rsp_data``
     - out
     - 256
     - ``clk``
     - Load data, right-justified and zero above the access length. Zero for
       a store and for an error.
   * - ``rsp_err``
     - out
     - 1
     - ``clk``
     - The request failed (see `Errors`_).

AXI4 master (south)
-------------------

All AXI ports are on ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``axi_awid``
     - out
     - 4
     - Miss entry that writes the line back, 0 to 7.
   * - ``axi_awaddr``
     - out
     - 40
     - Line address, 64-byte aligned.
   * - ``axi_awlen``
     - out
     - 8
     - Always 3 (four beats).
   * - ``axi_awsize``
     - out
     - 3
     - Always 4 (16 bytes a beat).
   * - ``axi_awburst``
     - out
     - 2
     - Always 1 (INCR).
   * - ``axi_awlock``
     - out
     - 1
     - Always 0.
   * - ``axi_awcache``
     - out
     - 4
     - Always 4'b1111.
   * - ``axi_awprot``
     - out
     - 3
     - Always 3'b000.
   * - ``axi_awqos``
     - out
     - 4
     - Always 0.
   * - ``axi_awvalid``, ``axi_awready``
     - out, in
     - 1, 1
     - AW handshake.
   * - ``axi_wdata``
     - out
     - 128
     - Write-back data, beat *b* holds bytes 16\ *b* to 16\ *b*\+15 of the
       line.
   * - ``axi_wstrb``
     - out
     - 16
     - All ones.
   * - ``axi_wlast``
     - out
     - 1
     - 1 on the fourth beat of a burst.
   * - ``axi_wvalid``, ``axi_wready``
     - out, in
     - 1, 1
     - W handshake.
   * - ``axi_bid``
     - in
     - 4
     - ``axi_awid`` of the answered burst.
   * - ``axi_bresp``
     - in
     - 2
     - 0 OKAY, 2 SLVERR, 3 DECERR.
   * - ``axi_bvalid``, ``axi_bready``
     - in, out
     - 1, 1
     - B handshake.
   * - ``axi_arid``
     - out
     - 4
     - Miss entry, 0 to 7.
   * - ``axi_araddr``
     - out
     - 40
     - Line address, 64-byte aligned.
   * - ``axi_arlen``, ``axi_arsize``, ``axi_arburst``
     - out
     - 8, 3, 2
     - 3, 4 and 1 (INCR), as for AW.
   * - ``axi_arlock``, ``axi_arcache``, ``axi_arprot``, ``axi_arqos``
     - out
     - 1, 4, 3, 4
     - 0, 4'b1111, 3'b000 and 0.
   * - ``axi_arvalid``, ``axi_arready``
     - out, in
     - 1, 1
     - AR handshake.
   * - ``axi_rid``
     - in
     - 4
     - Miss entry of the beat.
   * - ``axi_rdata``
     - in
     - 128
     - Refill data, beat *b* holds bytes 16\ *b* to 16\ *b*\+15 of the line.
   * - ``axi_rresp``
     - in
     - 2
     - 0 OKAY, 2 SLVERR, 3 DECERR.
   * - ``axi_rlast``
     - in
     - 1
     - 1 on the fourth beat of a burst.
   * - ``axi_rvalid``, ``axi_rready``
     - in, out
     - 1, 1
     - R handshake.

APB4 slave (north)
------------------

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 12 56

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``apb_psel``
     - in
     - 1
     - ``pclk``
     - Slave selected.
   * - ``apb_penable``
     - in
     - 1
     - ``pclk``
     - Access phase.
   * - ``apb_pwrite``
     - in
     - 1
     - ``pclk``
     - 1 for a write.
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - Byte address. Bits 1:0 are ignored.
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - Write data.
   * - ``apb_pstrb``
     - in
     - 4
     - ``pclk``
     - Byte strobes of a write.
   * - ``apb_pprot``
     - in
     - 3
     - ``pclk``
     - Ignored.
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - Read data, valid when ``apb_pready`` is 1.
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
     - Access completes. Falls at the first ``pclk`` edge after ``presetn``
       asserts and stays low until the release.
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - The access failed (see `APB errors`_).

Scan (north)
------------

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 12 56

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``scan_en``
     - in
     - 1
     - both
     - 1 in scan shift. Also holds every clock gate open. 0 in use.
   * - ``scan_mode``
     - in
     - 1
     - static
     - 1 in every test mode. Bypasses the reset synchronisers, so that the
       reset pins act directly. 0 in use.
   * - ``scan_in``
     - in
     - 16
     - chain's
     - Chain inputs. Chains 0 to 14 are on ``clk`` and chain 15 on ``pclk``.
   * - ``scan_out``
     - out
     - 16
     - chain's
     - Chain outputs, from the last flop of each chain.

Requests and responses
======================

Transfers
---------

A request is transferred at a rising ``clk`` edge at which ``req_valid`` and
``req_ready`` are both 1. ``req_ready`` may fall in any cycle, and the core may
raise or drop ``req_valid`` in any cycle without a transfer. A request that is
held back is never dropped.

``req_ready`` is set only when a miss entry, a store buffer entry and a load
slot are free for whatever request may come, so an accepted request never
waits inside the cache before its lookup. For the requests in flight it
assumes that each may miss until its lookup has hit. A stream of requests
that hit, presented in every cycle, therefore runs at these rates:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - State of the miss path
     - Requests a cycle
   * - At most four miss entries busy
     - 1 for 256-bit loads and stores in any order, also when every request
       hits one row, one line or the rows of several lines of one set (see
       below). In release 1.2, whose RTL is older, 256-bit stores that move
       among three or more rows of one set run at 0.75 to 0.92 alone and at
       0.95 to 0.99 in a random 1:1 mix with 256-bit loads to the same rows.
       Loads alternating with partial stores run at about two in three
       cycles (see below)
   * - Five miss entries busy
     - 0.75
   * - Six miss entries busy
     - 0.50
   * - Seven miss entries busy
     - 0.25
   * - Three loads waiting for the refill of a line, and a stream of loads
       to other lines of the same set
     - 0.50
   * - Four loads waiting for the refill of a line
     - 0 until that line is filled

Loads waiting on a line do not slow hits to other sets. The request on the
pins is compared with the waiting lines only by set, so with three loads
waiting on a line, every load to another line of that set that is taken
holds ``req_ready`` low at the next edge, for every request. With four
waiting,
``req_ready`` stays low for every request until that line is filled, because
the next request could be a fifth load to it. A miss entry is busy from the
lookup that takes it until its last waiting load has been answered, its
stores have merged or been dropped, and its victim has been written out or
found clean, and after that until the B response of its write-back. A
way-disable walk takes a miss entry for each line that it removes.

256-bit stores that move among the rows of several lines of one set keep
one request a cycle, alone or mixed with loads. Take A, B, C and D as four
lines of one set and 0 and 1 as their halves. Over 1,000 requests, from the
first acceptance to the last response, the testbench run store_streams gives
these rates at every seed from 1 to 100 (``scripts/store_stream_seeds.sh``,
runs/store_streams):

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - 256-bit requests that hit
     - Requests a cycle
   * - Stores to A0 A1 B0 B1 in turn
     - 1 (1,004 cycles)
   * - Stores to random rows of A, B, C and D
     - 1 (1,004 cycles)
   * - Stores to half 0 of A, B and C, in random order
     - 1 (1,004 cycles)
   * - Stores to A0 B0 A1 B1 in turn
     - 1 (1,004 cycles)
   * - Stores to random rows of A and B
     - 1 (1,004 cycles)
   * - Loads and stores with equal chance, random rows of A, B, C and D
     - 1 (1,004 cycles)
   * - Stores to A0 B0 in turn
     - 1 (1,004 cycles)

The values of the stored bytes follow the ordering rules whatever the rate.

Release 1.2 has the RTL of ``588dd09``, in which a drain waits while a store
of its set and half is in S2 or S3, whatever its line. There the same runs
(``0737c50``, seeds 1 to 100) give 0.776 for A0 A1 B0 B1 in turn, 0.766 to
0.798 for random rows of A, B, C and D, 0.798 to 0.799 for half 0 of A, B
and C, 0.887 for A0 B0 A1 B1 in turn, 0.882 to 0.912 for random rows of A
and B, 0.955 to 0.985 for the 1:1 mix with loads, and 1 for A0 B0 in turn.
So every such stream of stores alone keeps at least 0.75 requests a cycle
(20.4 GB/s), and the mix at least 0.95 (25.9 GB/s).

A store that writes fewer than 32 bytes reads its row for the merge, so it
takes a macro slot of its own. Loads alternating with 8-byte stores to random
rows run at 0.675 requests a cycle, and 8-byte stores alone at 0.510
(``FIGURE partial_store_mix_requests_per_cycle`` and
``FIGURE partial_store_requests_per_cycle`` of the workload run). ``req_ready``
is also low for a few cycles while a line is written into the cache, and when
the miss path needs a macro slot that the requests have not left free.

Every request gets exactly one response, with ``rsp_valid`` high for one cycle.
There is at most one response a cycle and no ``rsp_ready``, so the core must
take every response. ``req_id`` comes back unchanged in ``rsp_id``. The cache
places no rule on the ids, and a testbench that matches responses by id keeps
the ids of outstanding requests unique.

Latency
-------

A request accepted at edge *n* is answered with ``rsp_valid`` = 1 in the cycle
after edge *n*\+4, so the core samples it at edge *n*\+5. The latency is
exactly 5 for:

* every load that hits,
* every store, hit or miss, since a store is answered when it enters the
  store buffer,
* every request answered with an error at once (size or alignment).

Nothing else delays these, since an accepted request never waits at S1.

A load that misses has a latency of more than 5 and is answered after its line
has been filled. The workload run reports the largest load-hit latency as
``FIGURE hit_latency_cycles`` and the 1:1 hit throughput as
``FIGURE hit_gbps``.

Data and ordering
-----------------

A load returns, for each of its bytes, the value of the youngest store to that
byte that was accepted before the load, and otherwise memory's value (the value
that the fabric returns for the line). A store accepted after a load never
changes that load's data, even when the load waits for a refill. Of two stores
to one byte the later accepted wins. Responses of different requests may come
in any order, so a hit accepted after a miss is usually answered first.

Errors
------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Request
     - Response and effect
   * - ``req_size`` of 6 or 7
     - ``rsp_err`` = 1, ``rsp_data`` = 0, latency 5. No other effect, no
       counter.
   * - Address not aligned to the access length
       (``addr % (1 << size) != 0``)
     - As above.
   * - Load whose refill gets an error on any R beat
     - ``rsp_err`` = 1, ``rsp_data`` = 0, latency more than 5.
   * - Store whose refill gets an error
     - Answered normally at latency 5 before the error is known. The store is
       dropped later (see `Where requests meet`_).
   * - Load that waits for a refill whose line then loses its tag to a
       parity error before the load replays
     - ``rsp_err`` = 1, ``rsp_data`` = 0, latency more than 5.

Example: a load hit
-------------------

The core loads 8 bytes from ``0x00_0004_1A48``. The set is ``addr[12:6]`` =
0x69, the tag ``addr[39:13]`` = 0x20, the half line ``addr[5]`` = 0 and the
offset in the row ``addr[4:0]`` = 0x08. The line is valid in way 2.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Edge
     - Ports
     - Inside
   * - before *n*
     - ``req_valid`` = 1, ``req_write`` = 0, ``req_size`` = 3,
       ``req_addr`` = 0x00_0004_1A48, ``req_id`` = 5, ``req_ready`` = 1
     -
   * - *n*
     - Request accepted.
     - Request flops (S0) hold it. Arbitration grants the lookup the tag and
       data macros.
   * - *n*\+1
     - The next request may be accepted.
     - Data macros capture row 0xD2, tag macros capture row 0x69 (S1).
   * - *n*\+2
     -
     - Four 256-bit rows and four tags registered (S2).
   * - *n*\+3
     -
     - Way 2 hits. Its row, with any store buffer bytes merged, is
       registered. LRU updated, LOAD_HITS counted (S3).
   * - *n*\+4
     - ``rsp_valid`` = 1, ``rsp_id`` = 5, ``rsp_err`` = 0, ``rsp_data[63:0]`` =
       bytes 0x4_1A48 to 0x4_1A4F, ``rsp_data[255:64]`` = 0
     - Row shifted right by 8 bytes and zero-extended above byte 7 into the
       output flops (S4).
   * - *n*\+5
     - The core samples the response. ``rsp_valid`` = 0 unless another
       response follows.
     -

AXI4 master
===========

Reads
-----

Each miss entry fetches one line with one AR: ``axi_arid`` is the miss entry
(0 to 7), the address is the line start, and the burst is four 16-byte INCR
beats. An ID is used for a new AR only after all four beats of its previous
burst have arrived, also when a beat carried an error. A miss that takes a new
miss entry at S3 (edge *n*\+3 of its load or store) raises ``axi_arvalid``
after edge *n*\+4, asleep or awake, unless another AR is on the pins in that
cycle, or the line waits for its victim check or a B response. The cache sends
one AR a cycle, the lowest miss entry first, so a new miss's AR comes later
when a held refill of a lower entry is released in the same cycle. This holds also for a miss
whose set has no free way, which claims its way later. A miss that joins an
entry issues no AR. At most eight reads are outstanding. R beats of different
IDs may interleave, and the beats of one ID come in order with ``axi_rlast``
on the fourth. ``axi_rready`` falls only while W is busy, because a
write-back's beat is then written into the line buffer and uses its write port
(see "Blantyre-L1D specification", section Eviction). W is busy while an
earlier write-back still has beats in the buffer or the cache holds two W
beats that the fabric has not taken. So while the fabric keeps ``axi_wready``
high, ``axi_rready`` stays high. After ``rst_n`` is released, ``axi_rready``
and ``axi_bready`` stay low until the miss-path clock first runs, which under
policy 1 with IDLE_THRESHOLD = 0 is the next wake. Nothing is outstanding
then, so no beat waits.

A refill of a line is held from the moment that line is chosen as a victim
until it is found clean or its write-back has had its B response, so a read
never overtakes the write-back of the same line, even one whose AW has not
been issued yet.

Writes
------

A dirty line leaves the cache by one AW and four W beats, with ``axi_wstrb``
all ones and ``axi_wlast`` on the fourth beat. This happens when a dirty line
is chosen as a victim and when a way-disable walk finds one. ``axi_awid`` is
the miss entry that took the line out (0 to 7), and it is not used for another
AW until its B has arrived. A miss entry may have its AR and its AW
outstanding at once, so the same ID can be in use on the read and the write
channels. The AW of a victim is raised once the victim is found dirty, before
its data has been read out, so while ``axi_awready`` is high no W beat comes
ahead of its AW. With ``axi_awready`` low, W beats may come before, with or
after their AW. The W bursts follow the order of their AWs. At most eight
writes are outstanding. B responses may come in any order of IDs. The fabric
must accept ``axi_bready`` low in any cycle.

Error responses
---------------

An ``rresp`` or ``bresp`` of 2 (SLVERR) or 3 (DECERR) is an error. The cache
issues no exclusive access, so 1 (EXOKAY) is not expected.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Error
     - Outcome
   * - R error on any beat of a refill
     - The line stays invalid. The failure takes effect after the fourth
       beat. Loads and stores to the line accepted before then wait on the
       failed refill. Its waiting loads are answered with ``rsp_err`` = 1 and
       ``rsp_data`` = 0. Its waiting stores are dropped and each is counted
       in DROPPED_STORES, one a cycle after the failure.
       STATUS.STORE_DROPPED is set when a store was dropped. AXI_READ_ERRORS
       counts the refill once, and STATUS.AXI_READ_ERROR is set. A later
       access to the line misses and fetches it again.
   * - R error on a refill whose miss waits for a way
     - As above. The miss claims no way, so no line is evicted or written
       back for it. A way that it had claimed before the error beat is left
       invalid.
   * - B error
     - The written-back data is lost. AXI_WRITE_ERRORS counts it and
       STATUS.AXI_WRITE_ERROR is set. A refill that waited for this B goes
       ahead, and later loads return what the fabric then returns.

Example: a load miss
--------------------

The load of the previous example misses. Set 0x69 has an invalid way 0, so no
eviction is needed, and the miss path is asleep. The fabric in this example
answers the AR three cycles after taking it. The edges are those of the design
as built, which the bench's sleep run checks. Only those up to *n*\+5 are
part of the interface, so a testbench must accept any later response.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Edge
     - Ports
     - Inside
   * - *n*
     - Request accepted.
     - S0.
   * - *n*\+1, *n*\+2
     -
     - Macros read and registered.
   * - *n*\+3
     -
     - No way hits. The wake enable opened the miss-path clock during the S3
       cycle. Miss entry 0 takes the load, way 0 is claimed, LOAD_MISSES
       counted.
   * - *n*\+4
     - ``axi_arvalid`` = 1, ``axi_arid`` = 0, ``axi_araddr`` =
       0x00_0004_1A40, ``axi_arlen`` = 3, ``axi_arsize`` = 4,
       ``axi_arburst`` = 1
     - AR registered onto the pins.
   * - *n*\+5
     - ``axi_arready`` = 1: AR taken.
     -
   * - *n*\+8 to *n*\+11
     - Four R beats, ``axi_rid`` = 0, ``axi_rresp`` = 0, ``axi_rlast`` on
       the last. The load's bytes are bytes 8 to 15 of beat 0.
     - Beats written into the fill buffer.
   * - *n*\+15 to *n*\+21
     - ``req_ready`` is 0 at these seven edges.
     - The fill engine takes the macros for five cycles, reads the tag row
       of set 0x69, writes rows 0xD2 and 0xD3 of way 0 and the tag, then
       sets valid and touches the LRU. REFILLS counted.
   * - *n*\+26
     - The core samples ``rsp_valid`` = 1, ``rsp_id`` = 5, data as in the
       hit example, after the replay's S4.
     - The load replays through S1 and hits.

Registers
=========

The APB slave runs on ``pclk`` and holds 32-bit registers decoded from
``apb_paddr[11:2]``. Writes honour ``apb_pstrb``, so a byte whose strobe is 0
keeps its value. Reserved bits read 0 and ignore writes. All values below are
the values after ``presetn`` (configuration) or ``rst_n`` (STATUS and
counters).

.. list-table::
   :header-rows: 1
   :widths: 10 22 8 12 48

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - CTRL
     - RW
     - 0
     - [1:0] POLICY: 0 always awake, 1 time-based, 2 double-checked
   * - 0x004
     - IDLE_THRESHOLD
     - RW
     - 0x0010
     - [15:0] idle cycles before the miss path sleeps under policy 1
   * - 0x008
     - BREAK_EVEN
     - RW
     - 0x0008
     - [15:0] break-even length in cycles, for policy 2 and SHORT_SLEEPS
   * - 0x00C
     - WAY_DISABLE
     - RW
     - 0
     - [3:0] one bit a way, 1 disables the way
   * - 0x010
     - STATUS
     - RO
     - 0
     - see below
   * - 0x020 to 0x050
     - counters
     - RO
     - 0
     - see below

.. list-table:: STATUS fields
   :header-rows: 1
   :widths: 10 22 68

   * - Bit
     - Name
     - Meaning
   * - 0
     - AWAKE
     - The miss-path clock runs in the cycle of the snapshot.
   * - 1
     - BUSY
     - A miss, eviction, open write-back, walk, waiting store or AXI
       transaction is outstanding.
   * - 2
     - WALK
     - A way-disable walk is pending or running.
   * - 8
     - STORE_DROPPED
     - A store was dropped after a failed refill. Sticky.
   * - 9
     - UNCORRECTABLE
     - A dirty line was lost to a tag parity error. Sticky.
   * - 10
     - AXI_READ_ERROR
     - A refill got an R error. Sticky.
   * - 11
     - AXI_WRITE_ERROR
     - A write-back got a B error. Sticky.

The sticky bits are cleared only by ``rst_n``.

Counters
--------

Counters are 32 bits wide and wrap. They count in the ``clk`` domain, are
cleared only by ``rst_n``, and are read through a snapshot. Replays, probes
and requests answered with an error at once are not counted as hits or
misses. A counter changes one ``clk`` cycle after its event, so a lookup is
counted one cycle after its S3 edge, and a read that starts after the
response has been sampled includes it.

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - Offset
     - Name
     - Counts
   * - 0x020
     - LOAD_HITS
     - Loads that hit at their first lookup.
   * - 0x024
     - LOAD_MISSES
     - Loads that missed at their first lookup, joins and parity misses
       included.
   * - 0x028
     - STORE_HITS
     - Stores that hit at their first lookup.
   * - 0x02C
     - STORE_MISSES
     - Stores that missed at their first lookup, joins and parity misses
       included.
   * - 0x030
     - REFILLS
     - Lines written into the cache by the fill engine. A failed refill is
       not counted.
   * - 0x034
     - WRITEBACKS
     - AW bursts issued, for victims and for walks.
   * - 0x038
     - SLEEP_EVENTS
     - Times the miss-path clock stopped.
   * - 0x03C
     - SLEEP_CYCLES
     - ``clk`` cycles with the miss-path clock stopped.
   * - 0x040
     - SHORT_SLEEPS
     - Sleeps ended by a wake after fewer than BREAK_EVEN stopped cycles.
   * - 0x044
     - PARITY_ERRORS
     - Passes through S3 (first lookups, replays and probes) that found a
       valid way with bad tag parity, one for each pass however many ways
       were bad. The bad ways are invalidated, so a later pass does not count
       them again.
   * - 0x048
     - AXI_READ_ERRORS
     - Failed refills, once each however many beats had errors.
   * - 0x04C
     - AXI_WRITE_ERRORS
     - B responses with an error.
   * - 0x050
     - DROPPED_STORES
     - Stores dropped after a failed refill, each store once, also when
       several stores had merged into one store buffer entry. The count rises
       by one a cycle from the failure. A refill that more than 255 stores
       waited for counts 255.

Access timing
-------------

An access follows APB4: a setup cycle with ``apb_psel`` = 1 and
``apb_penable`` = 0, then access cycles with ``apb_penable`` = 1 until
``apb_pready`` = 1. The slave starts its work in the setup cycle, so an access
with no wait state completes in its first access cycle. Wait states are access
cycles with ``apb_pready`` = 0.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Access
     - Wait states
   * - Read of CTRL, IDLE_THRESHOLD, BREAK_EVEN or WAY_DISABLE
     - none
   * - Write to one of them
     - about four
   * - Read of STATUS or a counter
     - about four
   * - Read of STATUS or a counter while the core is in reset
     - at most one, then 0 with ``apb_pslverr``
   * - Any access refused with ``apb_pslverr`` (see `APB errors`_)
     - none

A configuration write completes only once the ``clk``-side copy holds the new
value, so the core uses it from the cycle after the write completes. The copy
is not in the core reset, so such a write also completes while ``rst_n`` is
asserted. A read of STATUS or a counter takes a snapshot from the ``clk``
domain through a handshake.

With ``clk`` running, every access has at most six wait states, and a
testbench may check that bound. The figures of about four depend on the
phase of the two clocks. While ``clk`` is stopped, writes to the configuration
and reads of STATUS and the counters wait, and complete once it runs again.

APB errors
----------

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Access
     - Outcome, with ``apb_pslverr`` = 1
   * - Address not in the map (0x014 to 0x01C, 0x054 to 0xFFC)
     - A read returns 0, a write changes nothing.
   * - Write to STATUS or a counter
     - Nothing changes.
   * - Write that would set CTRL.POLICY to 3
     - CTRL is unchanged.
   * - Write that would set WAY_DISABLE to 4'hF
     - WAY_DISABLE is unchanged.
   * - Read of STATUS or a counter while ``rst_n`` is asserted, when it
       asserts during the read, or up to four ``pclk`` cycles after its
       release
     - Returns 0 and never hangs. After the release the core is seen out of
       reset through a synchroniser on ``pclk``, so a read in those cycles may
       still fail, and a later one succeeds.

Every other access completes with ``apb_pslverr`` = 0.

Sleep control
=============

The miss-path clock is stopped in a cycle when its gate enable is low in that
cycle, so the miss path misses the edge at its end. STATUS.AWAKE shows the
enable. A cycle is idle when the miss path is not busy and no wake is raised.
A load miss keeps the miss path busy until the cycle in which its last
response is presented, which is then the first idle cycle if nothing else is
busy. A wake is a miss found at S3, a walk probe that takes a line, or the
write of a new WAY_DISABLE bit.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - POLICY
     - The clock is stopped
   * - 0
     - never.
   * - 1
     - from idle cycle IDLE_THRESHOLD + 1 of an idle period until the wake
       that ends it. With IDLE_THRESHOLD = 0 it stops in the first idle cycle.
   * - 2
     - from the first idle cycle until the wake, when the last two idle
       periods both lasted at least BREAK_EVEN cycles. Otherwise it never
       stops in this period. After ``rst_n`` the history holds two short
       periods.

An idle period runs from the first idle cycle to the wake that ends it. For
example, with policy 1 and IDLE_THRESHOLD = 2, when the last busy cycle is
cycle 10 and the next miss reaches S3 in cycle 30, the clock runs in cycles 11
and 12 and is stopped in cycles 13 to 29. That is one SLEEP_EVENTS and 17
SLEEP_CYCLES, and a SHORT_SLEEPS too if BREAK_EVEN is above 17. The miss has
the same latency as it would have awake.

Scan
====

Scan is a test mode, entered with ``scan_mode`` = 1 and both clocks at 10 ns.
With ``scan_en`` = 1 each chain shifts one flop per rising edge of its clock
from ``scan_in[i]`` to ``scan_out[i]``. With ``scan_en`` = 0 the flops capture
their functional inputs. In use, ``scan_mode`` and ``scan_en`` are held at 0.
The chain lengths and orders are those of the stitched netlist.

Resets
======

``rst_n`` and ``presetn`` may be asserted at any time and in any order, and
each may be asserted alone.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Port or state
     - During and after ``rst_n`` alone
     - During and after ``presetn`` alone
   * - ``req_ready``
     - Falls as ``rst_n`` asserts, after a delay for which no figure is
       given (see "Blantyre-L1D integration notes", section Port budgets,
       drive and load). Rises a few cycles after the release.
     - Unaffected.
   * - Requests in flight
     - A response already presented when ``rst_n`` asserts may be sampled at
       the next edge. Every other request in flight is abandoned and never
       answered, so after the release ``rsp_valid`` rises only for requests
       taken after it.
     - Complete normally.
   * - Cache contents
     - All lines invalid. Dirty data is lost.
     - Kept.
   * - AXI
     - Valid and ready outputs fall as ``rst_n`` asserts. Transactions in
       flight are abandoned, and the fabric is reset with the cache. After
       the release, ``axi_rready`` and ``axi_bready`` stay low until the
       miss-path clock first runs, which under policy 1 with IDLE_THRESHOLD
       = 0 is the next wake.
     - Unaffected.
   * - Configuration
     - Registers and their ``clk``-side copy kept.
     - Registers and copy return to their defaults (policy 0, thresholds
       0x10 and 0x08, all ways enabled) within three ``clk`` edges.
   * - STATUS and counters
     - Cleared. A read returns 0 with ``apb_pslverr``, also up to four
       ``pclk`` cycles after the release.
     - Kept.
   * - APB port
     - Configuration registers can be read and written, and writes complete.
     - ``apb_pready`` falls at the first ``pclk`` edge after ``presetn``
       asserts. An access whose ``apb_pready`` was already 1 completes at
       that edge. No other access completes until the release.

The testbench waits for ``req_ready`` after ``rst_n`` is released and for the
first completed access after ``presetn`` is released. A request presented in
the first cycle after either release is taken at the first edge with
``req_ready`` = 1 and then behaves as in any other cycle.

The testbench run core_reset also cuts a load hit and a store hit with
``rst_n`` at each offset from 0 to 7 cycles after the hit is taken at edge
*n*, so that the first reset edge falls on each edge from *n*\+1 to *n*\+8.
At *n*\+4 the output flops would take the response, and at *n*\+5 it is
already presented. A hit whose first reset edge comes before *n*\+5 must get
no response, one whose first reset edge comes after must have been answered,
and ``rsp_valid`` must stay 0 for 12 cycles after the release while nothing is
requested. The line is then loaded again and must return memory's value.

Where requests meet
===================

The table gives the outcome wherever two requests, or a request and the
cache's own work, meet on one address or resource. Where the order is free,
every order that the table allows must be accepted by a testbench.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Load after a store to the same bytes
     - The load returns the store's bytes, at any distance, from the store
       buffer or the macro. A load accepted in the cycle after the store
       sees it too.
   * - Load after stores that cover only some of its bytes
     - Each byte comes from the youngest older store to it, else from memory.
   * - Store after a load to the same bytes
     - The load's data is unaffected, also when the load misses and replays
       after the store has entered the store buffer.
   * - Two stores to one byte
     - The later accepted wins, in later loads and in the written-back line.
   * - Load or store to a line whose refill is outstanding
     - A load joins the line's miss entry. A line takes at most four waiting
       loads, and ``req_ready`` falls for every request while the loads
       waiting on a line and in flight to it could use up its four slots
       (see `Transfers`_). A store is answered at latency 5 and merges into
       the line when it is filled. Values follow the ordering rules above.
   * - Load or store to a line that the fill engine is writing
     - ``req_ready`` is low for every request for a few cycles. The fill
       starts only after the requests of its set already in the pipeline
       have joined the miss entry. Values follow the ordering rules.
   * - Load or store to a line chosen as a victim
     - The line misses for every request that reaches S3 after the edge at
       which it is chosen, including requests already accepted. Its refetch
       waits until the line is found clean or its write-back's B response
       has arrived, so it returns the latest data. A store merges into the
       refetched line.
   * - A line filled while its loads wait, and more misses to its set
     - The filled way is not chosen as a victim before every waiting load of
       the line has replayed, so the loads return the line's data.
   * - More misses to one set than free ways (five lines 8 KiB apart, or two
       with three ways disabled)
     - The requests are accepted as usual. The extra miss sends its AR at
       once and waits for a way, which it claims when another miss of the set
       has retired (its loads replayed), evicting that way's line. Later
       misses to the set wait behind it, even when a way is free, and waiting
       misses get the freed ways in the order in which they missed. Loads are
       answered after the claim, with latency more than 5, and stores at
       latency 5. No line and no response is lost.
   * - Stores to two lines of one set, one of them waiting for a way
     - The stores of the two lines never merge. Stores that hit the cached
       line are written into it independently of the waiting line, so it can
       be evicted for the waiting line, and loads of either line return the
       youngest older store's bytes.
   * - All eight miss entries in use (lines missing, write-backs still
       waiting for their B, walk probes)
     - Later requests are held back by ``req_ready``.
   * - WAY_DISABLE written with misses in flight to that way
     - Requests accepted before the write completes may still fill the way
       and may hit in it until the walk has passed their set. The walk waits
       for them, writes back dirty lines and invalidates the way. Once
       STATUS.WALK reads 0 the way is empty, and no store is lost.
   * - WAY_DISABLE bit set while a walk is pending or running, for example
       after the same way was enabled again in between
     - The walk starts again. It waits for the misses in flight at the new
       write and then passes every set from the first. Once STATUS.WALK reads
       0, every disabled way is empty.
   * - Load or store to a line that a walk is removing
     - The line misses once the walk has claimed it. Its refill waits until
       the line is found clean or its write-back's B response has arrived,
       so it returns the latest data.
   * - WAY_DISABLE bit cleared
     - The empty way is used again by later misses. A miss that was accepted
       before the write and still waits for a way claims only a way of its
       own request's mask, which the bench run ``+test=way_disable`` checks
       with the waiting miss in each miss entry.
   * - Requests during a reset of either domain
     - See `Resets`_.
   * - R error
     - See `Error responses`_. The loads get ``rsp_err``, the stores are
       dropped, and a later access fetches the line again.
   * - B error
     - See `Error responses`_. The line's stores are lost with it.
   * - Tag parity error on a clean line (no store since its fill)
     - PARITY_ERRORS counted, the way invalidated, and the access handled as
       a miss. Data is correct.
   * - Tag parity error on a dirty line, including a line whose stores are
       still in the store buffer
     - As above, and STATUS.UNCORRECTABLE is set. A line is dirty from the
       lookup of the first store that hits it, or from its fill when a store
       waited for it. The line's stores are lost, answered ones included, and
       later loads return memory's value.
   * - Responses of different requests
     - Any order. Each request's own latency follows `Latency`_.
   * - Replay of a filled miss and a new request
     - The new request takes S1 in the cycle after its acceptance. The
       replay takes a cycle without one, and once it has waited a cycle
       ``req_ready`` falls for a cycle to make room. Neither is dropped.
   * - Tag parity error on a line whose loads wait to replay
     - Those loads get ``rsp_err`` = 1 and ``rsp_data`` = 0.

The testbench can inject a tag parity error through ``l1d_fault_pkg``. Setting
``tag_flip_macro`` (0 for ways 0 and 1 with way 0 in bits 31:0, 1 for ways 2
and 3), ``tag_flip_row``, ``tag_flip_mask`` and ``tag_flip_arm`` flips the
stored bits at the next clock edge.
