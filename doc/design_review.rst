==========================
Blantyre-L1D design review
==========================

Before design work the specification was checked against the requirements by
working concrete cases through it step by step and recomputing its budgets.
Findings R1 to R14 come from the first check. S1 to S5 were found by reading
the specification again after those fixes. M1 to M4 are counterexamples of
the protocol models that no earlier check had found. N1 to N11 come from a
third reading of the specification and interface against the requirements,
once the RTL existed. F1 to F10 come from a reading of the changed floorplan
(inner data ways turned to face the gap, tags centred in it) against the
requirements, with the macro views as the only other input; they are listed
in their own table at the end. Each was then checked against the RTL. Where the RTL
was right and the documents stated it wrongly or not at all, the fix is in
the documents, and where the RTL was at fault the row says so. Every fix
below is part of "Blantyre-L1D specification" and "Blantyre-L1D interface",
and where the RTL settled a fix differently from the first wording, the row
gives the fix as built. Bench runs are named by their ``+test`` argument, and
the cases of the third reading carry their id in the run. Model runs are
named as in "Protocol models".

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
       write. Admission counts an entry in six decisions, and in one more
       for every cycle that its drain waits. The buffer has seven entries,
       the fewest that keep every 256-bit store pattern of the workload run
       at one request a cycle. Stores that move among three or more rows of
       one set ran at 20.85 GB/s at the lowest while a drain waited for
       every store of its set and half in S2 or S3 (M2). With the rule of M2
       as the models have it, they run at 27.10 GB/s.
     - Bench runs store_buffer and protocol, model run ``window_0``; rates
       of the store streams in bench run store_streams, seeds 1 to 100
   * - R2
     - serious
     - A store to the chosen dirty victim, already in S2, still hits and
       enters the buffer after the victim's drains, so the write-back lacks
       it and its drain later corrupts the new line. A store just ahead of
       the miss sets dirty after the miss read it. Strict age-order drains
       let the fill, the row reads and the drains wait on each other.
     - The victim's valid bit clears when it is chosen, and S3 reads it from
       the flops, so hits on claimed ways are misses. Every entry of the
       victim drains before its dirty bit and rows are read. Drains keep age
       order only within a row.
     - Bench runs miss, random and protocol, model runs ``no_claim`` and
       ``valid_clears_late``
   * - R3
     - serious
     - A load misses and waits. A younger store to the same bytes misses too.
       At the fill its entry takes the fill row, and the replayed load
       forwards the younger store's value.
     - A waiting load records the buffer's age and closes the open entry for
       its row. It forwards only from older entries, and younger entries for
       its row hold their drains until it has replayed.
     - Bench runs store_buffer and protocol, model run ``no_load_record``
   * - R4
     - serious
     - The fill engine writes a line while a store to it is in S2 or S3. The
       store misses after the write, so its entry never gets a fill row and
       the drains stop, or a second miss fills the line into a second way.
     - ``req_ready`` falls while the fill engine wants or holds the macros,
       and the fill starts only when no request of its set is in S2 or S3.
       A miss entry takes joins until its fill.
     - Bench runs miss and protocol, model run ``lock_no_wait``
   * - R5
     - serious
     - Five loads 8 KiB apart miss back to back. The fifth finds every way of
       the set claimed and S3 cannot stall, so a response is lost or a
       claimed way is overwritten. With three ways disabled two misses
       suffice.
     - Admission is decided when ``req_ready`` is set, without the address,
       so it cannot check the set for a free way. A miss that finds no
       enabled, unclaimed way takes a miss entry marked way pending, sends
       its AR, and claims a way through a claim probe once one is free. A
       write that disables all four ways is refused with ``apb_pslverr``.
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
     - The walk starts only after every miss entry valid at the change, or
       allocated in the three cycles after it, has retired. A pending walk
       counts as busy and wakes the miss path.
     - Bench run way_disable
   * - R8
     - serious
     - Macros clocked 60 ps late make their 50 ps input hold worse, costing
       about 60 ps of delay on each of 1,494 inputs, and spend the address
       and write-data slack instead of the read slack.
     - Macro clock pins are taken one tree level higher, about 50 ps early
       at SS and 30 ps at FF. Address and write-data paths keep about
       200 ps. As built, each macro's own buffer hangs beside the leaf's
       parent, so the pin is driven at the leaves' level, one level above
       the flops; two levels up overloaded quarter-die trunk nets (117 ps
       of slew). The macros are therefore not early.
     - The clock-tree stage on commit ``ef2982c`` (runs/route_first,
       placement estimates): macro clocks -18.0 to +17.1 ps against the
       registers' mean at SS and -7.6 to +10.6 ps at FF, not the 50 ps
       early of the fix; 94 hold buffers on 94 of the 1,494 macro inputs,
       against the 3,500 cells that the finding feared. With the group
       level under each branch net and BUFx16f macro buffers (commit
       ``fd62f40``, runs/signoff_full) the macros came +0.3 to +42.0 ps
       late at SS and +5.0 to +27.8 ps at FF, the line buffer the latest,
       and hold repair put 277 buffers on 195 macro inputs. In the clean
       rebuild at ``f74f4dc`` (runs/signoff_clean) the macros came +0.5
       to +42.2 ps late at SS and +5.2 to +27.9 ps at FF, again 277
       buffers on 195 inputs. With the turned floorplan and the register
       tree balanced on the global routes (``e17a6ba``,
       runs/signoff_turned) the macros came -9.3 to +26.1 ps against the
       registers at SS and -2.4 to +29.7 ps at FF on placement estimates,
       with 107 hold buffers on 107 macro inputs; on the first global
       routes their mean was 12.4 ps after the registers' at SS (330.8
       against 318.4 ps). In the run at ``f0e4934``
       (runs/signoff_eco_route, extracted, ``make macro-paths``) the data
       and tag macros came -11.0 to +29.2 ps against the registers at SS
       and the line buffer 104 ps early (its clock gates hang before the
       tree's delay buffers). The paths there show that an early clock is
       the worse choice at this floorplan: clocking a macro d earlier
       takes d from the setup slack of its inputs and gives it to the
       paths from its outputs. The inputs are the tight side: the worst
       setup path of the block is the line buffer's ``wdata_in`` at
       +13.6 ps, where its early clock costs 104 ps, and the data ways'
       ``addr_in`` and ``wd_in`` keep 24.1 to 161.6 ps, not the 200 ps of
       the plan, while their ``rd_out`` paths keep 758.8 ps or more. The
       planned 50 ps early clock would put data way 0's address and
       write data 33 to 40 ps under. Their input hold at FF keeps 9.9 ps
       or more, with 23 hold buffers on 22 macro inputs after the
       clock-tree stage, so the level arrival costs neither setup nor
       hold. Closed with the level arrival for the data
       and tag macros and the early one for the line buffer, whose
       write-data setup still passes.
       In the run at ``83e6b5f`` (runs/signoff_eco_retry, ``make
       macro-paths``, runs/signoff_eco_retry_macros.txt) the line buffer
       is no longer early: it arrives +27.6 to +38.2 ps after the
       registers' mean at SS, the data and tag macros -11.4 to +16.4 ps.
       Its ``wdata_in`` keeps 237.7 ps of setup and every macro input
       keeps 5.6 ps or more of hold at FF. Which tree change between
       ``f0e4934`` and ``83e6b5f`` moved the line buffer's arrival was not
       traced.
   * - R9
     - serious
     - One operation won both the tag and the data macros at S1, so a
       256-bit store's tag read and a drain could not share a cycle. A 1:1
       mix ran at 18.1 GB/s and a store stream at 13.6 GB/s.
     - Tag and data macros are arbitrated separately, so a drain shares the
       cycle of a tag-only store lookup.
     - Bench run workload (``FIGURE hit_gbps`` on the 1:1 mix, 27.18 GB/s,
       and the load-only, store-only and random-order rates, each judged
       against 27.0 GB/s)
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
     - A 256-bit staging register, from which beats go straight to W while
       the W stage has room, and a two-beat buffer in which R beats wait
       while an eviction beat is written into the line buffer instead.
       ``axi_rready`` may fall only while W is busy.
     - Bench run miss
   * - R14
     - minor
     - A refilled line takes five to seven S1 slots and a dirty miss eight
       buffer writes, so misses cannot run at the AXI rate of one line per
       four cycles.
     - The sustained miss rate is stated as at least one line per eight
       cycles with every victim dirty. The first RTL reached 0.113 lines a
       cycle: R beats waited for eviction writes, a victim took nine cycles
       in the eviction engine, and chained fills held back the next misses.
       Eviction beats now go straight to W while it has room, the eviction
       engine checks one victim while it sends the one before, and after a
       fill the engine pauses for four cycles when a new miss waits and half
       the miss entries are free. Both the pause and the fill order of a set
       are decided from flops, so neither lengthens the admission path or
       the fill pick. The rate is 0.145.
     - Bench run miss (``FIGURE dirty_miss_lines_per_cycle``, and the checks
       of its write-back paths with W free, held low and at random), and the
       miss rate printed by workload
   * - S1
     - serious
     - Store, load, store to one row of a missing line. The load closes the
       first store's entry, the second store opens a new one, and at the fill
       each takes the fill row under its own mask. The second entry drains
       last and restores the old bytes of the first store.
     - A new entry for a row that has an older entry starts from the youngest
       older entry's bytes and mask.
     - Bench runs store_buffer and protocol, model run ``no_inherit``
   * - S2
     - serious
     - A store to a line misses in S3 just after the fill engine has written
       the line, so its entry waits for a fill row that has already gone by.
     - The fill engine drops ``req_ready`` and writes only once no request
       of its set is in S2 or S3, so their entries exist.
     - Bench runs miss and protocol, model run ``lock_no_wait``
   * - S3
     - serious
     - A line is filled, and before its waiting load replays another miss to
       the set picks the same way as victim. The replayed load no longer
       finds its line.
     - A filled way stays claimed, and so cannot be a victim, until its miss
       entry retires after the last waiting load has replayed.
     - Bench runs miss and protocol, model run ``no_pin``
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
   * - M1
     - serious
     - A dirty victim A is claimed, and before its rows are read into the
       eviction buffer a load of A misses. No write-back of A is open yet, so
       the AR of A goes out and the refill returns memory's old value.
     - A write-back is open from the edge its victim is claimed until its B.
       The miss entry keeps the victim's tag for the compare from the claim.
     - Bench run protocol, model run ``b_wait_from_slot``
   * - M2
     - serious
     - Two partial stores to one byte on consecutive cycles. The first
       store's entry is chosen for a drain in the cycle that the second store
       merges into it, so the macro gets the older value.
     - The entry chosen for a drain takes no merge in that cycle, and the
       store opens a new entry from the drained row. The first RTL held
       every drain while a store of its set and half was in S2 or S3
       instead, which slowed stores among three or more rows of one set
       (R1).
     - Bench runs protocol, store_buffer and workload, model run
       ``merge_while_draining``
   * - M3
     - serious
     - A fifth load of a missing line arrives while four loads already wait
       in its miss entry. Admission counts a free miss entry for it, but at
       S3 it must join the full entry and finds no slot, so its response is
       lost.
     - ``req_ready`` falls while one more load could fill the slots of a
       joinable miss entry, counting the loads in flight to each line.
     - Bench run protocol, model run ``admit_any_entry``
   * - M4
     - serious
     - Every miss entry is busy, and a store to a filled line waits at S1
       for a free entry. If it keeps S1 ahead of the replays, the replay
       that would free the entry never goes, and nothing moves again.
     - No request waits at S1. ``req_ready`` is set only with a miss entry
       reserved, and replays take S1 in cycles without a new request.
     - Bench run protocol, model run ``request_before_replay``
   * - N1
     - serious
     - The admission list named the requests in S0, S2 and S3 and so left
       one open request out. Five loads to one missing line accepted back to
       back would bring the fifth to S3 with the line's four slots taken, and
       with seven entries busy two misses could be accepted for the last
       entry.
     - No RTL fault, since the RTL counts every open request. The
       specification now names stages by the edge that ends them and lists
       the request in S3 (only if it misses), S2, S1, the candidate and the
       request being decided.
     - Bench run protocol (case N1)
   * - N2
     - serious
     - With the count of N1, a stream of loads that hit one line saw three
       loads to that line in flight plus the candidate, so ``req_ready``
       fell every fifth cycle (0.80 a cycle, 21.8 GB/s). Three loads waiting
       on a line halved all hit traffic, four stopped it for the whole
       refill, and more than three busy miss entries slowed hits.
     - RTL fault, fixed. S3 counts only when it misses, the candidate only
       when ``req_valid`` is high, as a store only with ``req_write`` and
       against joinable entries of its set only. One-line hit streams and
       hits to other sets beside up to three waiting loads now keep one
       request a cycle.
       Four waiting loads still hold ``req_ready`` low until the fill, and
       five, six or seven busy entries give 0.75, 0.50 and 0.25 a cycle.
       These rates are stated in the interface.
     - Bench run miss (case N2)
   * - N3
     - serious
     - Store buffer entries were described by set and half only. With one
       way enabled, a store to line B misses and waits for a way, and a
       store that hits line A of the same row then either merges into B's
       entry or waits behind it. B's fill waits for A's eviction, which
       waits for A's entry: a wrong write or a deadlock.
     - No RTL fault. Full entries are kept by set, half and way, waiting
       entries by miss entry and half. Merge, inherit, drain order, load
       record and replay hold are now stated per line and half.
     - Bench run store_buffer (case N3)
   * - N4
     - serious
     - The documents did not say when the dirty bit is set. Read as set by
       the drain, a tag parity error on a clean line with an undrained store
       would lose an answered store with no flag, and a late drain could
       make an invalid way dirty.
     - No RTL fault. A store hit sets dirty at its S3 edge and a waiting
       store at the fill, and a drain never writes valid or dirty, so such a
       line is dirty and its loss sets STATUS.UNCORRECTABLE. Stated, with an
       interface case.
     - Bench run errors (case N4)
   * - N5
     - serious
     - Walk probes were counted by admission only in the cycle they took S1.
       A probe that takes the free slot after ``req_ready`` rose could claim
       the entry reserved for the next request, which then misses with no
       entry.
     - No RTL fault. A walk probe is sent only with an entry free beyond
       those reserved for S1, S2, S3 and the request that may be accepted
       now, and probes in S2 and S3 are counted like requests. Stated.
     - Bench run way_disable (case N5)
   * - N6
     - serious
     - A way freed by a retirement went to any miss of the set that reached
       S3 before the waiting miss's claim probe, so with a steady stream of
       new lines in the set a waiting miss could be passed over without
       bound.
     - RTL fault, fixed. A request miss in a set with a waiting miss waits
       too, claim probes go oldest first, and a probe is sent again only when
       its wait condition holds again. Evictions and fills are also picked
       oldest first. A later waiting miss whose data came first could still
       be filled and answered first (run miss with seeds 2, 8 and 12 of 16),
       so lines of one set are now filled in the order in which they missed.
     - Bench run miss (case N6)
   * - N7
     - minor
     - The fill table read two line buffer beats in one cycle through one
       read port, and let replays use the gap steps without exception, so a
       load of the line being filled could read the old second row in step 3
       and return the victim's bytes.
     - No RTL fault. Beats are read one a step in steps 0 to 3, W beats wait
       during them, and the filling entry's loads replay only after step 4.
       Stated.
     - Bench run protocol (case N7)
   * - N8
     - minor
     - The stated dirty-victim miss rate of one line per eight cycles is the
       ceiling of the line buffer's two ports (eight writes and eight reads
       per line) and is reached only with perfect overlap. The requirements
       give the AXI burst (one line per four cycles), not this rate.
     - No fix in the design. The rate stays stated and listed as an open
       miss, now at 0.110 lines a cycle (0.101 before fills and evictions
       were picked oldest first).
     - Bench run miss (``FIGURE dirty_miss_lines_per_cycle``)
   * - N9
     - minor
     - Three outcomes of an R error were open: whether a failed entry can
       retire and reuse its ID before the burst's last beat, whether loads
       after the error still join, and whether a miss waiting for a way
       still claims and evicts one. It did claim, evict and write back, and
       only then failed.
     - The first two are stated as built: the entry retires only after the
       fourth beat, and joins stop at the fill check after it. The third was
       an RTL fault, fixed: a way-pending entry whose refill has failed
       claims no way and is answered with errors after its fourth beat.
     - Bench run errors (case N9)
   * - N10
     - minor
     - A WAY_DISABLE bit set again while a walk was running was not added to
       the walk, and the walk's end cleared it, so a line that entered the
       way while it was enabled stayed after STATUS.WALK fell.
     - RTL fault, fixed. A newly set bit restarts the walk with a fresh wait
       for the misses in flight and a pass from set 0.
     - Bench run way_disable (case N10)
   * - N11
     - minor
     - Three probe rules were unstated: whether a walk probe's entry takes
       joins, which way mask a claim probe uses, and what a walk probe does
       with a line that is already invalid.
     - No RTL fault. A walk probe's entry has no refill and takes no joins,
       a claim probe uses the mask of its original request, and a walk probe
       that finds its line invalid or with bad parity takes no entry. Stated.
     - Bench run way_disable (case N11)

Floorplan review
================

The changed floorplan was read against the requirements with nothing but the
specification and the macros' LEF views, and its sizes and distances were
recomputed by hand. No fault was found. Rows F1 to F4 are risks to the
layout, and F5 to F10 corrections of the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - Id
     - Severity
     - Finding
     - Fix
     - Covered by
   * - F1
     - risk
     - With both tags facing west, the west strip of the gap would take 543
       macro pins (way 1 and both tags) on about 650 vertical tracks, about
       83% before the write drivers, against 41% in the east strip.
     - Tag 1 is mirrored and faces east, so each strip takes one way and one
       tag (about 405 nets).
     - ``scripts/route_detours.py`` on the first global route of the turned
       floorplan (trial before the full run, runs/signoff_turned): 159 nets
       over 20 um of detour against 1,522 before, one over 40 um (41.0 um,
       from the east strip to channel B beside way 2), no overflow. Placed
       cell density 36% in the west strip and 35% in the east strip.
   * - F2
     - risk, document
     - The minimum widths of 25 um a channel and 5 um a side of the tags are
       not derived for the turned layout, where a channel serves one way and
       a strip one way and one tag.
     - The widths stay as split from the fixed outline (channels 35.28 um,
       strips 10.1 um), and the specification names the strips as the
       narrowest passage. The global routes decide whether the split must
       change.
     - The same global route: no overflow on any layer (M2 49%, M3 37%,
       M4 35% of the capacity), and no cluster of detours in either strip
       (runs/signoff_turned)
   * - F3
     - risk, document
     - The specification put the inner ways' read flops beside the tags,
       while the ``rd_out`` pins lie below tag 1, so the flops stand in the
       foot of the gap, which had no stated density cap. The valid, dirty and
       replacement flops had no stated place.
     - Text corrected: the read flops of the inner ways, the tag read flops,
       the compare logic and the valid, dirty and replacement flops stand in
       the foot. The keep-outs are given in a table. The foot's middle keeps
       the placer's target density.
     - Placed cell density (runs/signoff_turned): foot 47% with 564 flops,
       strips 35 to 36%, channels 19 to 26%
   * - F4
     - risk
     - A tag gap of 2 um is not a whole number of M4 tracks, so one tag's
       pins could fall off the track grid.
     - The gap is 2.016 um (42 tracks), and every macro origin is snapped to
       the M4 pitch in the floorplan script.
     - ``scripts/check_floorplan.py`` (tag gap), router pin access and DRC
       of the full run
   * - F5
     - document
     - "Area and outline" still gave the expected outline of the first
       synthesis, 19 um at each end of the macro row, a band of 78 um and
       blank rows for the synthesis at RTL freeze.
     - Filled in: 8,086 um2 of cells, core 240.57 x 160.38 um, band 76.4 um.
     - ``scripts/check_floorplan.py`` (frozen outline) and the locked
       outline goal of the sign-off
   * - F6
     - document
     - The north-edge pin row and the clock text described the old edge
       length and pin ranges, and ``clk`` above a gap that is now tag 0.
     - Pin table and text corrected, and the first root buffer of ``clk``
       stands in a strip beside tag 0.
     - Pin placement in the floorplan log, own floorplan check
   * - F7
     - document
     - The load-hit path text still had two channels converging on the
       band and the hit vector travelling about 70 um.
     - Text corrected: three sources (channel A, the foot, channel B), about
       85 um plus 37 um along a column to the outer ways.
     - Sign-off setup paths S2 to S3
   * - F8
     - document
     - The before-and-after figures of the change used different measures
       (global-route detours before, a placement-stage count after).
     - Both figures given on global routes.
     - ``scripts/route_detours.py`` on the first global route of each
       floorplan (runs/route_detours, runs/signoff_turned)
   * - F9
     - document
     - Halo and density-cap values were not given.
     - Keep-out table added to "Macro placement".
     - ``scripts/check_floorplan.py`` (keep-outs)
   * - F10
     - document
     - The fill and drain write paths to the data macros had no budget row.
     - Row added (446 ps of estimated slack, macro timing from the
       typical-only model).
     - Sign-off setup paths into the ``wd_in`` pins

