Protocol models
===============

The miss path and the lookup pipeline share state that is read in one cycle and written in a later one:
the store buffer, the miss entries, the way claims and the valid and dirty flops. Before their RTL was
written we checked two small Murphi models of them with rumur. Each model is cut to the smallest size at
which requests can collide. Each rule that the design review changed, and each rule that the models
settled, is a switch in the model, so the earlier or looser rule can be run again and seen to fail. Each
counterexample is a directed case of the testbench run ``+test=protocol``, and the last section lists the
decisions that the models forced.

Running the models
------------------

``make model`` from the project root runs ``model/murphi/run_models.py``, which writes every run's model,
generated C and log to ``build/murphi/``. Each run is compiled with ``cc -O2 -mcx16 -pthread`` and uses two
threads. A run that must pass passes only when rumur reports no error. A run of an earlier rule passes only
when rumur reports the expected failure. A run that exceeds five minutes, fails to build or crashes is a
failure. The last line is ``MODELS PASS`` or ``MODELS FAIL``. The models need the ``rumur`` package and are
not part of CI.

One run can be repeated alone, for example::

   python3 model/murphi/run_models.py --only lookup_pipeline_no_inherit

Miss protocol model
-------------------

``miss_protocol.m`` holds the miss entries, the eviction slots and the AXI read and write channels, with
an AXI slave that keeps its own record of every transfer. The cache side is reduced to the way contents
(valid, dirty, line, value) of one set. Requests are atomic: a load or store hit, or a load miss that
allocates a miss entry and claims a victim.

.. list-table:: Size
   :header-rows: 1

   * - item
     - model
     - design
   * - sets, ways
     - 1, 2
     - 128, 4
   * - lines mapping to the set
     - 3
     - any
   * - miss entries, eviction slots
     - 2, 2
     - 8, 8
   * - beats a line
     - 2
     - 4
   * - data
     - 1 bit a line
     - 64 bytes

The rules follow the design. A miss takes a free entry and an unclaimed way, an invalid way first. Any
valid unclaimed way may be chosen as victim, which covers every pseudo-LRU state. The victim's valid bit
clears at the claim. A dirty victim takes an eviction slot when its rows are read, and the entry's fill
waits for that read. AR, the R beats of different IDs in any interleaving, AW, W (bursts in AW order)
and B are separate steps. The slave updates memory at some point after the last W beat and before B, and
reads memory at each R beat, so a read that overtakes a write sees old data, as AXI allows.

A message that its receiver does not expect is an error: an R beat for a miss entry that is not waiting
for data, a B for an eviction that is not waiting for it, and an AR or AW on an ID that is still in use.
The invariants are:

* a line is valid in at most one way, and at most one miss entry tracks a line
* no refill of a line is in flight while a write-back of that line is open
* a load hit returns the last stored value, and a refill returns it too (checked at every R beat)
* a clean line equals memory, and memory holds the last stored value once no newer copy exists
* a fill never overwrites a dirty line

Deadlock freedom is the liveness property that, from every reachable state, a state with every miss entry
and eviction slot idle can be reached.

The model leaves out the lookup pipeline, the store buffer, store misses (a store miss is a load miss
followed by a store hit), error responses, other sets and the ``axi_rready`` pause while an eviction
beat is written into the line buffer. W bursts are paired with their AW by slot, since the one write
engine sends them in AW order. The victim's data is taken when its rows are read and W is sent from that
copy, so a beat that goes straight from the staging register and one that waits in the line buffer look
the same to the model.

Lookup pipeline model
---------------------

``lookup_pipeline.m`` is cycle accurate from S1 to S3. One rule is one clock edge, and its parameters are
the choices of that cycle: the request offered at the west port, which miss entry (if any) gets its refill
data, and the victim when two ways are allowed. The rule computes every stage from the state before the
edge. S1 holds a request until it is admitted and wins its macro slots. S2 carries the tag match and the
data row read at S1 and samples the valid flops. S3 does the compare with the claims bypassed, store
buffer forwarding, merging and allocation, and miss entry allocation or join. S0 and S4 are fixed
delays and are left out.

.. list-table:: Size
   :header-rows: 1

   * - item
     - model
     - design
   * - sets, ways
     - 1, 2
     - 128, 4
   * - lines
     - A, B, C, one row each
     - two rows a line
   * - data
     - line A only, two 1-bit bytes a row
     - 32 bytes a row
   * - store buffer entries
     - 3
     - ``SB_ENTRIES`` (4 to 8)
   * - miss entries, load slots
     - 2, 2 each
     - 8, 4 each
   * - requests
     - 3 from any warm start
     - unbounded

The start states cover every way holding nothing or one of the lines, clean or dirty. Only line A carries
data, because no rule depends on the line's contents. Lines B and C take ways, entries and miss entries.
The tables are:

* the store buffer, kept in age order: line, way, row image, byte mask while waiting for a miss, open for
  merging, cycles of visibility left after a drain, and for each load slot whether the entry is older
  than that load
* the miss entries: state, line, victim and its progress (drain, row read, done), whether a store waits,
  fill data, and the load slots with the value each load must return
* tags, valid and dirty of the two ways, data of line A in each way, and memory

A lookup reads the tag and data macros in its S1 slot. The data slot goes, in this order, to a fill row
write, a victim row read, a drain when the buffer is full or a claimed victim waits for it, the S1
lookup, and a drain in an otherwise idle slot. The tag slot goes to a fill tag write before a lookup.
Replays take S1 before new requests.

A store that hits builds its row from the youngest visible entry for the row, else from its own read, and
merges into that entry if it is still open, else takes a new one. A store that misses keeps its bytes and
mask in a waiting entry, which starts from the bytes of the youngest older waiting entry of its row. A load
that misses records which entries are older than itself and closes the open entry of its row. Its replay
forwards only from those older entries, and younger entries of the row do not drain until it has
replayed. Drains take the oldest ready entry, with age order only within a row. A miss clears the
victim's valid bit at S3 and later lookups see the claim at S3 until the fill. The victim's entries drain
before its rows are read, and its dirty bit is read after them. The fill follows the sequence given under
Decisions, and the filled way is pinned until the last waiting load has replayed.

The checks are:

* every load and replay returns, for each byte, the youngest older store in acceptance order, else memory
* when the pipeline, buffer and miss entries are empty, line A in the cache or in memory holds the last
  stored value (no acknowledged store is lost)
* a line is valid in at most one way, and a line that is being fetched is valid in none
* a waiting store buffer entry always has a fill still to come
* a drain always writes a way that still holds its line
* S3 never finds a miss without a free miss entry, load slot or way, and a replay never misses
* from every state the pipeline and miss path can drain (liveness, which covers deadlock)

The model leaves out the second row of a line, other sets, tag parity, AXI errors and dropped stores,
WAY_DISABLE and its walk (second review case 4 included), the sleep control and resets. The refill is
one event at any cycle and a write-back completes when the victim row is read, since the miss protocol
model covers both. With two miss entries and two ways the free-way count of admission (review finding R5)
cannot be exercised.

The request budget is three. At four requests the safety checks pass in 3,713,655 states (335 s on one
thread) but the liveness check does not finish within the time limit, so four requests are not part of
``make model``.

Results
-------

.. list-table::
   :header-rows: 1

   * - model
     - run
     - states
     - time (s)
     - result
   * - miss_protocol
     - ``specified``
     - 2,549,779
     - 145
     - no error
   * - miss_protocol
     - ``no_b_wait``
     - 2,246
     - 0
     - expected failure
   * - miss_protocol
     - ``b_wait_from_slot``
     - 2,681
     - 0
     - expected failure
   * - miss_protocol
     - ``valid_clears_late``
     - 564
     - 0
     - expected failure
   * - lookup_pipeline
     - ``specified``
     - 590,495
     - 80
     - no error
   * - lookup_pipeline
     - ``window_1``
     - 520,985
     - 67
     - no error
   * - lookup_pipeline
     - ``admitted_before_replay``
     - 615,073
     - 73
     - no error
   * - lookup_pipeline
     - ``window_0``
     - 276,946
     - 7
     - expected failure
   * - lookup_pipeline
     - ``no_claim``
     - 371,617
     - 8
     - expected failure
   * - lookup_pipeline
     - ``no_load_record``
     - 500,918
     - 14
     - expected failure
   * - lookup_pipeline
     - ``no_inherit``
     - 517,977
     - 16
     - expected failure
   * - lookup_pipeline
     - ``lock_no_wait``
     - 374,697
     - 10
     - expected failure
   * - lookup_pipeline
     - ``merge_while_draining``
     - 378,692
     - 11
     - expected failure
   * - lookup_pipeline
     - ``no_pin``
     - 505,646
     - 16
     - expected failure
   * - lookup_pipeline
     - ``request_before_replay``
     - 624,314
     - 91
     - expected failure
   * - lookup_pipeline
     - ``admit_any_entry``
     - 404,555
     - 13
     - expected failure

Times are wall-clock with two threads, from one ``make model`` run that took 12 minutes. A run with an
expected failure stops at its first error, so its state count varies a little with thread timing. The
liveness failure of ``request_before_replay`` is found only after the full search.

Counterexamples
---------------

Each trace counts edges from the first accepted request. All lines are in one set and every case ends
by loading each line and comparing with the shadow memory. The testbench case name is given for each.

.. list-table::
   :header-rows: 1
   :widths: 14 34 30 22

   * - run
     - trace
     - failure
     - fixed by
   * - ``no_b_wait``
     - A and B filled, store A, load C claims A's way (dirty), load A misses and issues AR before A's
       write-back
     - refill of A in flight while A's write-back is open. With that invariant removed, the refill
       returns memory's old value
     - a refill waits for the B of its line (``protocol_b_wait``)
   * - ``b_wait_from_slot``
     - as above, but A's rows are read into an eviction slot only after the AR of A has left
     - refill in flight while A's write-back is open
     - a write-back is open from its victim claim (``protocol_wb_open_from_claim``)
   * - ``valid_clears_late``
     - load C claims clean A, store A still hits A's way, C's fill lands on it
     - fill overwrites a dirty line, the store is lost
     - valid clears at the claim, review finding R2 (``protocol_clean_victim_store``)
   * - ``window_0``
     - A resident. Edge 1 partial store A, edge 3 load A, store enters the buffer at edge 4, drains in the
       idle slot after the load's read and is freed at once
     - load returns the old byte
     - drained entries stay visible, review finding R1 (``protocol_drain_visibility``)
   * - ``no_claim``
     - A in way 0, B dirty in way 1. Edge 1 load C, edge 2 store B. C claims way 1 at edge 4, store B
       still hits and enters the buffer after B's rows are read
     - the store drains into C's line
     - claim clears valid and is bypassed, victim drains first, review finding R2
       (``protocol_victim_store_hit``)
   * - ``no_load_record``
     - A absent. Edge 1 load A, edge 2 store A to the same byte, both wait. At the fill the store's entry
       takes the row and drains before the replay
     - replayed load returns the younger store
     - load record and held drains, review finding R3 (``protocol_load_miss_then_store_miss``)
   * - ``no_inherit``
     - A absent. Edge 1 store A byte 0, edge 3 load A closes its entry, edge 4 store A byte 1 opens a new
       one. Both take the fill row under their own masks and drain in order
     - byte 0 is written back to memory's value
     - a new entry starts from the older entry's bytes, second review case 1
       (``protocol_store_load_store_miss``)
   * - ``lock_no_wait``
     - A in way 0. Edge 1 load B misses. Edge 4 store B, refill data at edge 5 and the fill starts while
       the store is in S2. The store reads the old tag, misses and joins after the row write
     - the store waits for a fill that has passed, and the core hangs
     - the set lock waits for S2 and S3 to empty, second review case 2 (``protocol_store_during_fill``)
   * - ``merge_while_draining``
     - A resident. Edge 1 and edge 2 partial stores to byte 0. The first entry is chosen for a drain in
       the cycle the second store merges into it
     - the macro gets the older value
     - an entry chosen for a drain takes no merge in that cycle (``protocol_merge_into_draining_entry``)
   * - ``no_pin``
     - A in way 0, load B misses and is filled into way 1 at edge 8. Load C is accepted at edge 8 and,
       being admissible, goes ahead of B's replay, reaches S3 first and claims way 1
     - B's replay misses
     - the way is pinned until its last replay, second review case 3 (``protocol_evict_before_replay``).
       With strict replay priority this trace cannot occur
   * - ``request_before_replay``
     - C in way 0, B in way 1. Edge 1 load A claims way 0, edge 2 load C claims way 1. A is filled at
       edge 8 and a store A is accepted. It waits at S1 for a free miss entry while C's fill and then
       A's replay are due, and it is given S1 ahead of the replay
     - no further progress (liveness)
     - replays take S1 before new requests (``protocol_replay_behind_held_request``)
   * - ``admit_any_entry``
     - B absent. Edges 1, 2 and 5 load B. The third load is admitted because a miss entry is free, but it
       must join B's entry, whose slots are full
     - S3 finds no load slot
     - admission counts the slots of the line's own miss entry (``protocol_load_slots_full``)

Decisions
---------

These points were settled by the models and belong to the specification:

* A write-back of line X is open from the edge its way is claimed as a victim until its B response, and
  a refill of X waits while one is open. Counting only evictions that hold an eviction slot is not
  enough (run ``b_wait_from_slot``). A victim
  that looks clean at the claim also counts, since its store buffer entries may still make it dirty, and
  it stops counting once it is found clean after those entries have drained.
* A drain written in cycle c stays visible to S3 in cycles c+1 and c+2. One cycle is enough for the
  current stage timing (run ``window_1``). The second cycle is margin.
* An entry chosen for a drain in cycle c takes no merge from the store in S3 in that cycle. The store
  opens a new entry based on the draining row.
* Drains go in any idle data slot and ahead of S1 lookups when the buffer is full or a victim waits for
  them. The data slot priority is fill row, victim row read, such drains, lookup, other drains.
* The fill engine locks the set at S1, waits until S2 and S3 are empty, writes the row, where each
  waiting entry takes the fill row under its mask, then writes tag, valid, dirty and LRU and releases the
  lock at that edge.
* The dirty bit written by a fill comes from a flag set in the miss entry when a store misses on it. The
  store buffer entry may already have drained by the tag write.
* A miss entry accepts joins only until its row write starts.
* S1 admission counts over the requests in S2 and S3: buffer entries for stores, the free load slots of
  the line's own miss entry when it has one, else free miss entries and free ways.
* Replays take S1 before new requests. Admission counts the worst case, so a request held at S1 may be
  waiting for the miss entry that a replay frees, and it must not hold that replay back. With pinning, a
  new request that can be admitted may go ahead of a replay (run ``admitted_before_replay``).
* Eviction slots are separate from miss entries. A dirty victim takes one when its rows are read and
  its miss entry waits when none is free. Admission does not count eviction slots.
