Store hit streams among the lines of one set
============================================

The workload run keeps its six 256-bit store patterns at 27.10 GB/s with
seven store buffer entries. Stores that move among three or more rows of one
set were not among them, and at the ports they run well below one a cycle. We added ``+test=store_streams`` to the testbench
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

The RTL is left as it is, since a change needs a new layout. The target
stays at 27.0 GB/s, and the miss is listed in ``signoff/pending`` and in the
specification's sections Targets, Throughput and Sizing.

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
