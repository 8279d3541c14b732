Store hit streams among the lines of one set
============================================

The workload run keeps its six 256-bit store patterns at 27.10 GB/s with
seven store buffer entries. Stores that move among three or more rows of one
set were not among them, and at the ports they ran well below one a cycle
until the drain rule changed (see `Drain closes its entry to the merge`_).
We added ``+test=store_streams`` to the testbench
(``ba81bc8``) to measure them. A, B, C and D are tags 1, 12, 13 and 14 of
set 9, and A0 and A1 are the two halves of A. Every stream is 1,000 256-bit
stores that hit, presented in every cycle with every ready high, timed with
the workload's window (first acceptance to last response, 32 bytes a store,
1.176 ns). After each stream the run loads every row it stored to and checks
the youngest store's data, and it fails if any store missed.

Commands, at ``ba81bc8``::

    signoff run signoff/l1d.toml -j 4 --only design,bench --out build/signoff_bench
    build/signoff_bench/bench/obj/bench +test=store_streams +seed=1 +period_ns=1.176

The second line runs the sign-off's own Verilator build of the bench. The
sign-off passed design and all twelve bench runs. From the run::

    FIGURE store_stream_two_lines_by_line_gbps 21.13
    store stream two_lines_by_line: 1288 cycles, req_ready low at 284 edges
    FIGURE store_stream_four_lines_random_gbps 21.06
    store stream four_lines_random: 1292 cycles, req_ready low at 288 edges
    BENCH PASS

Results
-------

The 8-entry column and the column without the stall come from bench builds
on copies of the RTL, with ``SB_ENTRIES`` set to 8 in one and
``store_conflict`` tied to 0 in the other, built with the Verilator options
of ``scripts/store_buffer_sweep.sh`` and the sign-off's cell models. Neither is a design change.

.. list-table::
   :header-rows: 1

   * - Stream (``FIGURE store_stream_NAME_gbps``)
     - 7 entries, cycles
     - GB/s
     - 8 entries, cycles
     - No stall, cycles
   * - A0 A1 B0 B1 in turn (``two_lines_by_line``)
     - 1,288
     - **21.13**
     - 1,170
     - 1,004
   * - Random rows of A, B, C and D (``four_lines_random``)
     - 1,292
     - **21.06**
     - 1,183
     - 1,004
   * - Random lines of A, B and C, half 0 (``three_lines_half0_random``)
     - 1,252
     - **21.73**
     - 1,004
     - 1,004
   * - A0 B0 A1 B1 in turn (``two_lines_by_half``)
     - 1,128
     - **24.12**
     - 1,004
     - 1,004
   * - Random rows of A and B (``two_lines_random``)
     - 1,099
     - **24.76**
     - 1,028
     - 1,004, data lost
   * - A0 B0 in turn, the workload's two-line pattern (``two_lines_half0``)
     - 1,004
     - 27.10
     - 1,004
     - 1,004
   * - Every row of 64 sets in turn (``every_row``)
     - 1,004
     - 27.10
     - 1,004
     - 1,004

Seeds 1 to 8 move the random streams a little: 1,263 to 1,293 cycles for
four lines, 1,251 to 1,253 for three and 1,099 to 1,118 for two. In the
first stream the block settles into a cycle of nine edges, seven stores
taken back to back and ``req_ready`` low at two.

Cause
-----

A drain is held while a store of its set and half is in S2 or S3, whatever
its line. In ``rtl/l1d_store_buffer.sv``, ``store_conflict`` compares only
the set and half of the stores in S1 and S2 with each entry's next row, and
``ready`` holds every entry that matches. The specification's sizing
counted this as one more admission decision an entry, which holds only when
the stall is short.

To see where the entries go we printed the buffer's ``valid``, ``open``,
``drained``, ``store_conflict``, ``ready`` and ``drain_grant`` at each edge of
the first stream, in a copy of the bench with a monitor on the store buffer
(built like the sign-off's, not committed, since the bench may not reach
inside ``dut``). One period of the cycle of nine, entries 0 to 3 holding A0,
A1, B0 and B1::

    P 1115 rdy=0 acc=0 valid=0001111 open=0001111 drained=0000000 conflict=0001111 ready=0000000 grant=0
    P 1116 rdy=1 acc=1 valid=0001111 open=0001111 drained=0000000 conflict=0000110 ready=0001001 grant=1
    P 1117 rdy=1 acc=1 valid=0001111 open=0001110 drained=0000001 conflict=0000000 ready=0001110 grant=1
    P 1118 rdy=1 acc=1 valid=0001111 open=0001010 drained=0000102 conflict=0001001 ready=0000010 grant=1
    P 1119 rdy=1 acc=1 valid=0001110 open=0001000 drained=0000210 conflict=0001111 ready=0000000 grant=0
    ...
    P 1122 rdy=1 acc=1 valid=0001011 open=0001011 drained=0000000 conflict=0001111 ready=0000000 grant=0
    P 1123 rdy=0 acc=0 valid=0001111 open=0001111 drained=0000000 conflict=0001111 ready=0000000 grant=0
    P 1124 rdy=0 acc=0 valid=0001111 open=0001111 drained=0000000 conflict=0001111 ready=0000000 grant=0

With stores back to back every entry is in conflict, so nothing drains, and
each of the four rows keeps one valid entry that its stores merge into.
Admission keeps a free entry for every store that may still open one (S1,
S2, S3, the one taken at the edge and the next), five in all, and four held
plus five exceed seven, so ``req_ready`` falls. Two edges without stores
clear the conflicts, three entries drain, and the stream goes on. The
workload's two-line pattern, A0 B0 in turn, never drains during the stream
either, but it holds only two entries, and two plus five fit in seven. The
8-entry column agrees: the three rows of half 0 fit in eight, while A0 A1 B0
B1 in turn (four rows) and random rows of four lines (up to eight) do not.

With the stall removed every stream runs at 1,004 cycles, but the check
after the random two-line stream read old data for A1 and B0, which is the
merge race that the stall prevents.

The RTL was first left as it was, since a change needs a new layout. The
target stayed at 27.0 GB/s, and the miss was listed in ``signoff/pending``
and in the specification's sections Targets, Throughput and Sizing.

Seeds 1 to 100, and a mix with loads
------------------------------------

The first table is of seed 1. To give rates that every stream of this kind
meets, ``0737c50`` adds an eighth stream to the run,
``four_lines_mixed_random``: 1,000 256-bit requests over the random rows of
A, B, C and D, each a load or a store with equal chance, and
``scripts/store_stream_seeds.sh``, which builds the bench as
``scripts/store_buffer_sweep.sh`` does, runs ``+test=store_streams`` at
seeds 1 to 100, and gives each stream's lowest and highest cycle count. It
fails if a run lacks ``BENCH PASS`` or a stream's figure. With
``STREAM_TEST=bogus`` it exited 1 on both seeds. Command, at
``0737c50``::

    SB_SIZES="7 8" SEEDS=100 JOBS=4 scripts/store_stream_seeds.sh build/store_stream_seeds

Every one of the 200 runs ended in ``BENCH PASS``. From its output, seven
entries::

    two_lines_by_line           1288 to  1288 cycles, 0.776 to 0.776 requests a cycle, 21.13 to 21.13 GB/s
    four_lines_random           1253 to  1305 cycles, 0.766 to 0.798 requests a cycle, 20.85 to 21.72 GB/s
    three_lines_half0_random    1251 to  1253 cycles, 0.798 to 0.799 requests a cycle, 21.72 to 21.75 GB/s
    two_lines_by_half           1128 to  1128 cycles, 0.887 to 0.887 requests a cycle, 24.12 to 24.12 GB/s
    two_lines_random            1097 to  1134 cycles, 0.882 to 0.912 requests a cycle, 24.00 to 24.80 GB/s
    two_lines_half0             1004 to  1004 cycles, 0.996 to 0.996 requests a cycle, 27.10 to 27.10 GB/s
    every_row                   1004 to  1004 cycles, 0.996 to 0.996 requests a cycle, 27.10 to 27.10 GB/s
    four_lines_mixed_random     1015 to  1047 cycles, 0.955 to 0.985 requests a cycle, 25.99 to 26.81 GB/s

and eight::

    two_lines_by_line           1170 to  1170 cycles, 0.855 to 0.855 requests a cycle, 23.26 to 23.26 GB/s
    four_lines_random           1157 to  1194 cycles, 0.838 to 0.864 requests a cycle, 22.79 to 23.52 GB/s
    three_lines_half0_random    1004 to  1004 cycles, 0.996 to 0.996 requests a cycle, 27.10 to 27.10 GB/s
    two_lines_by_half           1004 to  1004 cycles, 0.996 to 0.996 requests a cycle, 27.10 to 27.10 GB/s
    two_lines_random            1020 to  1041 cycles, 0.961 to 0.980 requests a cycle, 26.14 to 26.68 GB/s
    two_lines_half0             1004 to  1004 cycles, 0.996 to 0.996 requests a cycle, 27.10 to 27.10 GB/s
    every_row                   1004 to  1004 cycles, 0.996 to 0.996 requests a cycle, 27.10 to 27.10 GB/s
    four_lines_mixed_random     1004 to  1018 cycles, 0.982 to 0.996 requests a cycle, 26.73 to 27.10 GB/s

The seven earlier streams keep their seed-1 figures, since the new stream
comes last. Over these seeds, stores alone among three or more rows of one
set ran at 0.766 to 0.912 requests a cycle, and the mix at 0.955 to 0.985.
The interface and the specification therefore give 0.75 to 0.92 alone and
0.95 to 0.99 in the mix (20.4 and 25.9 GB/s at the lowest), which leaves a
little room for seeds outside these hundred. The mix is slower than one a
cycle for the same reason: its stores keep the rows' entries waiting, and
with half as many stores admission runs short less often.

Not run
-------

``store_streams`` is not one of the bench runs in ``design.json``, which are
at the sign-off's limit of twelve, so CI, ``gatesim``, ``mutants`` and
``coverage`` do not run it. It was run on the RTL only, and no seed
beyond 100 was run, so the stated floors are those of these seeds with a
small allowance, not a bound. The 8-entry and
no-stall builds and the monitor copy were not synthesized, and only the
first and the A0 B0 streams were traced.

Drain closes its entry to the merge
-----------------------------------

The stall guards one race. A drain in cycle *c* writes the image that its
entry holds in *c*, and at the end of *c* the entry is marked drained and
closed. A store at S3 in *c* decides to merge from the entry's open flag as
it stands in *c*, and its bytes reach the entry at the next edge, after the
drain has taken the image. The macro keeps the row without them, and the
entry that has them is freed at the end of *c*\+2 without a second write.
Only the store's S3 cycle matters. A drain in its S2 cycle closes the entry
before S3, and the store then opens a new entry from the drained row, which
is still visible. ``store_conflict`` compared set and half only because the
store's way is known only from the hit at S3, and the S1 term covered the S2
cycle as margin.

We checked this on the copy with ``store_conflict`` tied to 0, with a display
wherever a commit merges into the entry granted a drain in the same cycle.
Seed 1 of store_streams gave 595 such merges. The last two of the random
two-line stream, on B0 and A1, fell just before its check, which then read
the old rows::

    RACE 7028000 merge into draining entry 0001000 set 9 half 0
    RACE 7031000 merge into draining entry 0000001 set 9 half 1
    ERROR cycle 5989 (7042476):  load size 5 at 0000002260 (id 34) data a46da11e..., expected 1f60df4c...
    ERROR cycle 5990 (7043652):  load size 5 at 0000018240 (id 35) data 748a0b74..., expected e61b9b0c...

The same copy fails 16 of the 36 runs of the twelve sign-off runs and
store_streams at seeds 1 to 3, among them every workload, store_buffer and
protocol run.

``c2f134e`` takes the rule that the lookup pipeline model was checked with
(run ``merge_while_draining``). The entry granted a drain reads as closed to
the store at S3 in that cycle (``draining`` masks ``read_open``), so the
store opens a new entry from the row that the drain writes, and that entry
drains after it in age order. Drains no longer wait for stores, and
``store_conflict`` and the S1 and S2 store ports are removed. Since the drain
grant now reaches ``commit_new``, row equality between entries no longer
waits for it: a free entry is compared as if the commit took it, and its
result is not read until a commit does.

Commands, at ``c2f134e``::

    SEEDS=20 JOBS=2 SB_SIZES=7 scripts/store_stream_seeds.sh build/seeds_after
    SEEDS=100 JOBS=2 SB_SIZES=7 scripts/store_stream_seeds.sh build/store_stream_seeds
    SEEDS=20 JOBS=2 SB_SIZES="5 6" scripts/store_stream_seeds.sh build/store_stream_sizes

and the first at ``c88e777`` for the column before. Every run ended in
``BENCH PASS``. Cycles for 1,000 requests, seeds 1 to 20:

.. list-table::
   :header-rows: 1

   * - Stream
     - ``c88e777``
     - ``c2f134e``
   * - ``two_lines_by_line``
     - 1,288
     - 1,004
   * - ``four_lines_random``
     - 1,253 to 1,293
     - 1,004
   * - ``three_lines_half0_random``
     - 1,251 to 1,253
     - 1,004
   * - ``two_lines_by_half``
     - 1,128
     - 1,004
   * - ``two_lines_random``
     - 1,099 to 1,123
     - 1,004
   * - ``two_lines_half0``
     - 1,004
     - 1,004
   * - ``every_row``
     - 1,004
     - 1,004
   * - ``four_lines_mixed_random``
     - 1,015 to 1,045
     - 1,004

Over seeds 1 to 100 every stream takes 1,004 cycles (27.10 GB/s)::

    two_lines_by_line           1004 to  1004 cycles (seeds 1 and 99), 0.996 to 0.996 requests a cycle, 27.10 to 27.10 GB/s
    four_lines_random           1004 to  1004 cycles (seeds 1 and 99), 0.996 to 0.996 requests a cycle, 27.10 to 27.10 GB/s
    ...
    four_lines_mixed_random     1004 to  1004 cycles (seeds 1 and 99), 0.996 to 0.996 requests a cycle, 27.10 to 27.10 GB/s

A copy of the RTL with a display of the buffer's state at every edge, built
like the others and not committed, shows the first stream in a cycle of four
edges. Every store opens an entry, since its row's entry drained three edges
before, and the entry drains at the next edge, so three entries are valid and
one waits::

    P 1416 rdy=1 acc=1 valid=0000111 open=0000100 drained=0000012 ready=0000100 grant=1 new=1
    P 1417 rdy=1 acc=1 valid=0001110 open=0001000 drained=0000120 ready=0001000 grant=1 new=1
    P 1418 rdy=1 acc=1 valid=0001101 open=0000001 drained=0001200 ready=0000001 grant=1 new=1
    P 1419 rdy=1 acc=1 valid=0001011 open=0000010 drained=0002001 ready=0000010 grant=1 new=1

The price is more drains. Stores that merged into a stalled entry now take
entries of their own, and seed 1 of the workload run drains 9,964 rows
against 6,190 at ``c88e777`` (store_streams 7,496 against 3,519, random
1,615 against 1,611). Each is a write of one data macro row, so the data
macros' share of the workload's power rises. The partial-store rates of the
workload run stay within the spread of the seeds (0.672 to 0.680 and 0.505
to 0.511 requests a cycle over seeds 1 to 20, against 0.673 to 0.680 and
0.506 to 0.513).

With this rule the buffer needs fewer entries. On copies with six entries
every stream takes 1,004 cycles at seeds 1 to 20 and the workload run passes
at seed 1 with every store pattern at 27.10 GB/s. With five, every store
stream takes 1,203 cycles and the workload run fails (22.62 GB/s). We keep
seven.

The bench and coverage of the sign-off at ``c2f134e``::

    signoff run signoff/l1d.toml -j 2 --only design,bench,coverage --out build/signoff_h41

    PASS  design       14 of 14 items passed, 7 s
    PASS  bench        16 of 16 items passed, 293 s
    PASS  coverage     3 of 3 items passed, 294 s
    SIGNOFF PARTIAL l1d (not signed off): 3 passed; not run: lock, mutants, gatesim, size, ...

Coverage is 99.914% of lines (1,163 of 1,164) and 98.894% of branches (447
of 452), as before. The twelve sign-off runs and store_streams also pass at
seeds 1 to 20 on bench builds of both RTLs. The Murphi models give ``MODELS
PASS``, with ``lookup_pipeline`` ``specified`` at 590,495 states and
``merge_while_draining`` failing as expected, and the reference model's 91
tests pass. The four-state simulation (``make do-xprop-sim``) gives ``XPROP
PASS: 187 samples of 9 control outputs``.

The flow's synthesis (``make synth``) gives 71,222 cells and 21,128 um2,
against 69,459 cells and 21,003 um2 for the RTL of ``c88e777``. The store
buffer synthesized alone goes from 15,487 to 15,297 cells, and the flops of
the block from 10,402 to 10,395, so the rest of the difference is in how ABC
maps the flat netlist. We timed both netlists at SS with the derates, ideal
clocks and no wires (OpenSTA with ``constraints/l1d_func.sdc``). The new
path runs from the drain choice through ``read_open`` and ``commit_new`` into
the entry state. Setup slack in ps at the worst endpoint of each group:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - ``c88e777``
     - ``c2f134e``
   * - ``ready_q``, the worst of the block
     - 49.1
     - 44.9
   * - ``replay_older`` of the miss unit (through ``sb_alloc_valid``)
     - 189.1
     - 178.4
   * - data macro inputs
     - 284.6
     - 254.0
   * - store buffer ``row_equal``
     - 135.3
     - 276.4
   * - store buffer ``older``
     - 234.5
     - 284.2
   * - store buffer ``pending_select``
     - 392.6
     - 323.7
   * - store buffer ``open``
     - 391.1
     - 333.0
   * - lookup ``last_commit_select``
     - 392.6
     - 322.9
   * - store buffer ``store_conflict`` (removed)
     - 131.7
     -

The store buffer and lookup endpoints behind ``commit_new`` lose 58 to 70
ps and keep more than 320 ps. The miss unit's replay record, also behind it,
loses 11 ps and keeps 178 ps. The data macro inputs, whose logic did not
change, lose 31 ps to the new mapping, and ``row_equal`` gains 141 ps because
it no longer waits for ``commit_new``.

Not run
~~~~~~~

This RTL has no layout, so its timing rests on the synthesized netlist
without wires above. The sign-off's mutants, gatesim, equivalence, timing
and power checks were not run on it, so the power that the added drains cost
is not measured. The Murphi models were run by ``model/murphi/run_models.py``
with two threads, and they were not changed, since they already held this
rule. store_streams is still not a sign-off run, and it prints its rates
without judging them. The copies with displays were not synthesized.

First placement of this RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make cts`` of ``57b48cd`` (the drain rule merged into the head, flow of
``4f735c1``) from an empty build folder, 07:47 to 08:24, four threads,
beside the release run of runs/signoff_release_1_2. Setup at SS from the
stage reports, against that release run of the RTL before:

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 1.2 RTL, ps
     - Drain rule RTL, ps
   * - Synthesis, cells
     - 69,459
     - 71,222
   * - After detailed placement (``3_place_timing.txt``)
     - 0.0
     - **-83.0** (TNS -148.7)
   * - After the tree's setup repair (``cts_setup`` log)
     - 0.0
     - **-35.2** (TNS -206.0)

The worst paths after placement run from ``u_core.miss_valid[3]`` and
``u_core.u_miss_unit.need_evict[4]`` to ``u_core.u_lookup.ready_q``,
``fill_state`` and ``fill_field`` in the miss unit, and one to the store
buffer's ``pending_image``. The worst, into ``ready_q``, passes 17 buffers
of placement repair and arrives at 1,201.8 ps::

   66.2  u_core.miss_valid[3]$_SDFF_PN0_/QN  (SDFHx1_ASAP7_75t_L)
   ...
   999.9 _083528_/Y  (AND5x2_ASAP7_75t_SL)
  1201.8 u_core.u_lookup.ready_q$_SDFF_PN0_/D   -83.0 ps

We have not traced whether the drain rule made these paths longer in logic
or whether only the placement of the new netlist moved them. No stage after the tree has been run on this RTL, so
the drain rule is not signed off. The build folder of this run was kept
outside the repository and is not a record.
