==========================
Blantyre-L1D design review
==========================

Before design work the specification was checked against the requirements by
working concrete cases through it step by step and recomputing its budgets.
Findings R1 to R14 come from the first check. S1 to S5 were found by reading
the specification again after those fixes. Every fix below is part of
"Blantyre-L1D specification" and "Blantyre-L1D interface". Bench runs are
named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - A store buffer entry drains at edge *w* and is freed at once. A load
       of the same row read the macro at *w*\-1, finds no entry at S3 and
       returns the old row. A store in its place builds a new entry from the
       old row and later overwrites the first store.
     - A drained entry stays visible to forwarding for two cycles after its
       write. An entry then lives five cycles, which sets the buffer's size.
     - Bench run store_buffer, Murphi pipeline model
   * - R2
     - serious
     - A store to the chosen dirty victim, already in S2, still hits and
       enters the buffer after the victim's drains, so the write-back lacks
       it and its drain later corrupts the new line. A store just ahead of
       the miss sets dirty after the miss read it. Strict age-order drains
       let the fill, the row reads and the drains wait on each other.
     - The victim's valid bit clears when it is chosen, hits on claimed ways
       are misses, bypassed into S2 and S3. Every entry of the victim drains
       before its rows are read. Drains keep age order only within a row.
     - Bench runs miss and random, Murphi pipeline model
   * - R3
     - serious
     - A load misses and waits. A younger store to the same bytes misses too.
       At the fill its entry takes the fill row, and the replayed load
       forwards the younger store's value.
     - A waiting load records the buffer's age and closes the open entry for
       its row. It forwards only from older entries, and younger entries for
       its row hold their drains until it has replayed.
     - Bench run store_buffer, Murphi pipeline model
   * - R4
     - serious
     - The fill engine writes a line while a store to it is in S2 or S3. The
       store misses after the write, so its entry never gets a fill row and
       the drains stop, or a second miss fills the line into a second way.
     - S1 admits no request to the set while the fill engine writes it. A
       filled miss entry stays a join target until the lookups that read the
       old tags have passed S3.
     - Bench run miss, Murphi pipeline model
   * - R5
     - serious
     - Five loads 8 KiB apart miss back to back. The fifth finds every way of
       the set claimed and S3 cannot stall, so a response is lost or a
       claimed way is overwritten. With three ways disabled two misses
       suffice.
     - Admission also needs an enabled, unclaimed way in the set. A write
       that disables all four ways is refused with ``apb_pslverr``.
     - Bench runs miss and way_disable
   * - R6
     - serious
     - A store to an unmapped address misses and is answered. The refill
       returns SLVERR and the miss entry frees, but the store's entry waits
       for a fill that never comes, the drains stop and the core hangs.
     - Entries waiting on a failed refill are dropped, counted and flagged.
       Loads waiting on it get ``rsp_err`` through the replay slot.
     - Bench run errors
   * - R7
     - serious
     - A miss has claimed way 3 of a set when WAY_DISABLE[3] is written. The
       walk passes the set before the refill returns, so the line lands in
       the disabled way behind the walk.
     - The walk starts only after every miss entry allocated before the
       write has retired. A pending walk counts as busy and wakes the miss
       path.
     - Bench run way_disable
   * - R8
     - serious
     - Macros clocked 60 ps late make their 50 ps input hold worse, costing
       about 60 ps of delay on each of 1,494 inputs, and spend the address
       and write-data slack instead of the read slack.
     - Macro clock pins are taken one tree level higher, about 50 ps early
       at SS and 30 ps at FF. Address and write-data paths keep about
       200 ps.
     - The placed and clock-tree runs: hold buffers on macro inputs, macro
       clock arrival against the flops
   * - R9
     - serious
     - One operation won both the tag and the data macros at S1, so a
       256-bit store's tag read and a drain could not share a cycle. A 1:1
       mix ran at 18.1 GB/s and a store stream at 13.6 GB/s.
     - Tag and data macros are arbitrated separately, so a drain shares the
       cycle of a tag-only store lookup.
     - Bench run workload (``FIGURE hit_gbps`` on the 1:1 mix, load-only and
       store-only rates)
   * - R10
     - minor
     - A store that misses holds up every later drain under strict age order.
     - Settled by the drain rule of R2.
     - Bench run store_buffer
   * - R11
     - minor
     - ``rst_n`` alone resets the core's copy of WAY_DISABLE while the APB
       register still shows the way disabled, so the way allocates again.
     - The copy is reset only by ``presetn``.
     - Bench run way_disable
   * - R12
     - minor
     - ``req_ready`` and the AXI valid outputs, as synchronous-reset flops,
       stay high for a cycle after ``rst_n`` asserts, so a port accepts a
       transfer in reset. Gated miss-path flops reset only if their gate is
       open.
     - These outputs are forced low by the synchronised reset as it asserts,
       and the miss-path gates are held open in reset.
     - Bench run core_reset
   * - R13
     - minor
     - An eviction row is at S2 for one cycle only, but the line buffer takes
       128 bits a cycle and R beats need the same write port.
     - A 256-bit staging register, and ``axi_rready`` low while an eviction
       half is written.
     - Bench run miss
   * - R14
     - minor
     - A refilled line takes five to seven S1 slots and a dirty miss eight
       buffer writes, so misses cannot run at the AXI rate of one line per
       four cycles.
     - The sustained miss rate is stated as one line per five to eight
       cycles.
     - Bench run miss, and the miss rate printed by workload
   * - S1
     - serious
     - Store, load, store to one row of a missing line. The load closes the
       first store's entry, the second store opens a new one, and at the fill
       each takes the fill row under its own mask. The second entry drains
       last and restores the old bytes of the first store.
     - A new entry for a row that has an older entry starts from the youngest
       older entry's bytes and mask.
     - Bench run store_buffer
   * - S2
     - serious
     - A store to a line misses in S3 just after the fill engine has written
       the line, so its entry waits for a fill row that has already gone by.
     - The fill engine closes the set at S1 and writes only once the lookups
       of the set in S2 and S3 have finished and their entries exist.
     - Bench run miss
   * - S3
     - serious
     - A line is filled, and before its waiting load replays another miss to
       the set picks the same way as victim. The replayed load no longer
       finds its line.
     - A filled way is barred from victim selection and from the free-way
       count until the last waiting load of its miss entry has passed S3.
     - Bench run miss
   * - S4
     - serious
     - WAY_DISABLE is written while a request admitted with the old mask is
       in S2. It misses after the write, allocates into the disabled way, and
       the walk, which waits only for older miss entries, passes its set
       first.
     - The way mask is sampled at S1 and carried with the request. The walk
       waits for every request admitted with the old mask and its miss entry.
     - Bench run way_disable
   * - S5
     - minor
     - ``presetn`` alone reaches the synchronous-reset flops of the core's
       configuration copy unsynchronised, so in one cycle some bits take the
       default and others not, and the core may use a mask or threshold that
       was never written.
     - The copy's reset passes a plain two-flop synchroniser on ``clk``,
       asserted and released synchronously. ``presetn`` lasts at least one
       ``pclk`` period.
     - Bench run apb_reset
