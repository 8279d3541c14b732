Testbench, mutants and coverage
===============================

First runs
----------

The twelve runs of the testbench on the core of commit ``cff4a51`` passed
except ``test=miss``::

    fail run/test=miss: BENCH FAIL, after: ERROR cycle 6511 (7657524): sustained miss rate 0.099 lines a cycle, below one line per eight cycles

With every victim dirty, each miss takes eight writes of the line buffer's one
write port (four R beats and four eviction halves), so one line per eight
cycles is the ceiling, and the bench's window, which ran from the first
request to the last response, also charged the first miss's latency to the
rate. The window now runs from the first to the last refill, and the figure is
printed as ``FIGURE dirty_miss_lines_per_cycle`` and judged by a sign-off goal
of 0.125 (commit ``c51a951``). The core gave 0.101, which stands in
``signoff/pending`` as a listed miss. Every run then passed.

==================================  =========  ==========
figure (run ``test=workload``)      target     measured
==================================  =========  ==========
hit_gbps, 1:1 loads and stores      >= 27.0    27.18
hit_latency_cycles                  <= 5       5
load-only rate (GB/s)               printed    27.05
store-only rate (GB/s)              printed    26.89
==================================  =========  ==========

Mutants
-------

The first draw caught 22 of 30 mutants over all modules (bar 85%) and 15 of
20 in control logic (bar 70%). The survivors sat in the pseudo-LRU update, the
valid clear at a claim, the claimed-way mask, the store buffer's drain
window, the dropping of entries of a failed refill, the dirty bit read and the
fill gap. Commit ``9b1b76a`` adds checks that see each at the ports: the
victim order of every set through its write-back address, the claimed way of
each miss entry, replays in the fill gap, failed refills beside live store
entries, and dirty parity errors in every way. The same draw then caught 27 of
30 and 19 of 20. The remaining survivors change no output: a reset value that
every allocation overwrites, a forwarding window one cycle longer whose row
equals the macro's, a reset on a register that is always qualified by its
valid bit, and a tag read whose result an errored replay ignores.

Coverage
--------

Lines 99.8% (1,065 of 1,067) and branches 98.6% (413 of 419). Not reached:
the ``default`` arms of the fill and eviction state machines, two branches of
the APB slave that need a reset to cut a register handshake in flight, and two
saturation branches of the sleep controller's 16-bit counters.

These figures were taken while the core was being changed for timing.

After the core changes
----------------------

With the pipelined core (``534038b``, five store-buffer entries) and the
directed cases for the third review's findings (``831060b``), every run passes
in 3.1 s of simulation. Built against the core before its fixes, the cases for
N2, N6, N9 and N10 fail (for example 0.803 requests a cycle on one row against
1.0); the cases for N1, N3, N4, N5 and N11 pass on both, as those findings
were errors of the documents, so they have not been seen to fail.

=============================  ==========================================
check (``831060b``)            result
=============================  ==========================================
hit_gbps, latency              27.18 GB/s, 5 cycles
store-only rate                22.51 GB/s (five store-buffer entries)
dirty_miss_lines_per_cycle     0.113 (goal 0.125, listed as open)
mutants, all modules           26 of 30 (86.7%), one more proved equivalent
mutants, control logic         17 of 20 (85%)
coverage                       99.8% of lines, 98.6% of branches
=============================  ==========================================

The draw moved with the core's changes. Commit ``d13f117`` answers two of
its survivors: lines whose tags set and clear every one of the 27 bits catch a
tag bit stuck at 0 at the fill, and a store-only stream that must run at five
requests in six cycles (0.834 measured, 0.751 with the mutant) catches an
admission count stuck at one. The draw then catches 28 of 30 and, in control
logic, 17 of 20. Two of the control survivors change no output: the reset of
the miss entries' age matrix is never read, because every pair that is read
was written after the reset, and the tag-read qualifier of the parity check
only lets a value refresh in cycles when nothing uses it. The third, an
errored replay's tag read, is the one described above. Two survivors of the
first draw remain in the default draw.

Survivors after the miss-path change
------------------------------------

The run at ``2735401`` left five survivors. Survivor 90 is answered by the
dirty-miss rate that ``+test=miss`` now judges (``66787b4``). The other four
were traced on the mutated netlist of the sign-off's draw. The bench was built
against it, and every output port was hashed at every ``clk`` and ``pclk``
edge over the 11 tests at seeds 1 to 3.

=========  ===============================================  ==========================
mutant     change                                           outcome
=========  ===============================================  ==========================
0          the way mask of a miss entry is written in       caught by
           every cycle, not only at allocation              ``+test=way_disable``
3          a store buffer entry in its last drained cycle   no port changes
           stays a forwarding candidate
100        an errored replay reads the tags                 no port changes
105        the parity result is registered every cycle      no port changes
=========  ===============================================  ==========================

Mutant 0 matters only when all eight miss entries are busy, because the
index then falls back to entry 0. If entry 0 holds a miss that waits for a
way, its mask is overwritten with that of the newest request, and the miss
can claim a way that was enabled after it was accepted. The line in its
only allowed way is then never evicted and never written back. The new task
``enable_under_way_pending_miss`` puts the waiting miss in each of the
eight entries in turn (its ``axi_arid`` shows that the case was reached) and
checks that the dirty line is written back exactly once. It passes on the RTL
at seeds 1 to 16 and fails on the mutant at all 16.

Mutants 3, 100 and 105 gave the same port hashes as the RTL in all 33 runs,
and we hold them equivalent for these reasons:

* Mutant 3. A lookup in S3 one cycle after the entry is freed read the data
  macro in the cycle after the drain, and nothing can write that row in
  between, since the lookup held the macros that cycle and the earliest fill
  write into the way comes two cycles later. The entry's image therefore
  equals the macro row. The condition occurs about 200 times in the bench.
* Mutant 100. The extra tag read refreshes only the tag, compare and parity
  registers, which the errored replay's S3 ignores, and every later pass
  reads its own tags first. A read inside a fill gap lands after the fill's
  tag write. The bench has about 86 errored replays, none in a fill gap, so
  that case rests on the timing argument alone.
* Mutant 105. Every reader of the parity result is qualified by a valid,
  error-free pass, and every such pass reads the tags in S1. A probe on the
  RTL counted no such pass without a tag read in its S2 cycle.

``signoff run --only mutants`` on the changed bench catches 29 of 30 and, in
control logic, 18 of 20 with one more proved equivalent. Survivors 3, 100
and 105 stay on the list.
