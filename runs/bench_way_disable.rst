Way-disable bench run against the claim-order hang
===================================================

A miss that finds no free way in its set takes a way-pending miss entry and
claims a way later through a claim probe, and the fills of a set go in the
order in which its lines missed. The RTL before the mends (``a9431bb``) let a
younger way-pending entry send its probe while an older one waited with all
its ways held. Once a WAY_DISABLE bit has been cleared, or ``presetn`` has
enabled every way, the two carry different way masks, and the younger one
could take the only way that the older one may use. Neither can then be
filled and the set hangs. ``588dd09`` mends it (Blantyre-L1D specification,
sections Victim selection and Changes after RTL freeze), and
``+test=way_disable`` is meant to fail on the old RTL and pass on the head.

Its claim-order case builds the hang on purpose. With only way 0 enabled, a
failing refill of line A holds way 0 and a load of line B waits for it. Every
way is then enabled, by a WAY_DISABLE write (input A) or by a ``presetn``
pulse (input C), and loads of four new lines and a second load of A arrive
as the last beat of A fails, the first of them at offsets -5 to 1 cycles
from that beat. A random phase follows, with loads and stores to eight lines
of set 90 while WAY_DISABLE alternates between 0xC and 0xE, and every request
must be answered within a bound.

Before this change the case reached the hang at three of the seven offsets
(-4, -1 and 0) for both inputs, and the random phase caught it at 29 of 32
seeds but not at seed 1, which the sign-off runs (runs/signoff_clock_gates).

Cause of the narrow reach
-------------------------

A trace of the miss entries in a simulation of the old RTL shows that the
set hangs only when a later miss has a claim probe in flight in the cycle in
which the entry holding way 0 retires. The probe was sent for a free way, and
at S3 it takes way 0 instead, because an invalid way is taken first (A's
failed refill leaves way 0 invalid) or because the pseudo-LRU points at it.
The probes of a set go one at a time, each in an S1 slot that requests leave
free, so that cycle moves with the spacing of the loads as much as with their
offset.

The ``presetn`` pulse does not move it. With ``presetn`` asserted 4 to 60
cycles ahead of the loads and held for one to three ``pclk`` periods, and
with the write itself, the case reached the hang at the same three offsets,
since the ``clk``-side copy returns to every way enabled within three
``clk`` edges of the assertion, whatever the phase of ``pclk``. The spacing
of the five loads does move it. One every third cycle, they reach the hang
at -5, -4, -3, -2 and 1, and one every fifth cycle at -5, -4, -3, -1, 0 and
1.

In the random phase the hang comes when WAY_DISABLE goes from 0xE to 0xC
while misses that may use only way 0 still wait for it, and a new miss's
probe for way 1 meets the retirement of the entry in way 0. We ran the
random phase alone on the old RTL in rounds of 100 requests over 16 seeds
and counted the hangs. With dwells of 20 to 300 cycles between the writes
the phase gave 0.75 hangs per 1,000 requests, with 5 to 100 cycles 2.0, and
with two slow failing lines besides about 3. Loads alone gave 3.4, but the
store share was kept. The masks 0x0 or 0x8 in place of 0xC, four to twelve
lines and other fabric latencies gave no clear gain.

Changes
-------

The bench of ``f670f57`` changes the following, and removes no check:

* Input C runs in three series of the seven offsets: the loads back to back
  as before (sets 107 to 113), one every third cycle (sets 115 to 121) and
  one every fifth cycle (sets 75 to 81).
* ``presetn`` is asserted at a set phase of ``pclk``, 0.10 to 9.62 ns after
  a rising edge in 21 steps, one for each case. It is asserted between the
  case's number of cycles and one ``pclk`` period more ahead of the loads,
  so the cases that assert it shortly before the loads still hold it low
  as the loads are taken.
* The random phase sends 2,000 requests instead of 1,000 and waits 5 to 100
  cycles between WAY_DISABLE writes instead of 20 to 300. Two of its eight
  lines fail their refill after 100 cycles, so a way that they free is
  invalid and taken first. The store share (30%), the fabric latencies (0 to
  40 cycles), the two masks and the answer bound of 1,000 cycles are kept.

Input A is unchanged.

Commands
--------

The old RTL was taken out with ``git archive a9431bb rtl`` into the build
folder. The bench was built on each RTL into a folder of its own (``OBJ``
below) with the Verilator options, file order and clock gate model of
``scripts/store_buffer_sweep.sh``, at ``-j 2``, and run at seeds 1 to 64::

    OBJ/bench +test=way_disable +seed=N +period_ns=1.176
    signoff run signoff/l1d.toml -j 2 --only design,bench,coverage

The sign-off ran on the checkout at ``f670f57``, into a build folder of its
own.

Results
-------

The table gives the offsets of the first load at which the case hangs on
the old RTL, and the length of the run on the head RTL, which passes every
run.

.. list-table::
   :header-rows: 1
   :widths: 8 30 30 16 16

   * - Seed
     - Old RTL, bench before
     - Old RTL, bench of ``f670f57``
     - Head RTL, cycles before
     - Head RTL, cycles after
   * - 1
     - Write and ``presetn`` at -4, -1, 0. Random phase passes.
     - Write at -4, -1, 0, ``presetn`` at all seven. Random phase fails.
     - 48,834
     - 68,519
   * - 2 to 10, 12
     - Write and ``presetn`` at -4, -1, 0. Random phase fails.
     - As seed 1.
     - 48,145 to 49,106
     - 68,085 to 70,058
   * - 11
     - As seeds 2 to 10.
     - As seed 1. Offset -5 is reached with one load every fifth cycle only.
     - 48,910
     - 69,922

Over seeds 1 to 64 with the new bench, on the old RTL:

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Case
     - Offsets that hang
     - Seeds
   * - write, loads back to back
     - -4, -1, 0
     - 64
   * - ``presetn``, loads back to back
     - -4, -1, 0
     - 64
   * - ``presetn``, one load every third cycle
     - -5, -4, -3, -2, 1 (without -5 at 13 seeds)
     - 64
   * - ``presetn``, one load every fifth cycle
     - -5, -4, -3, -1, 0, 1 (without -5 at 6 seeds)
     - 64
   * - ``presetn``, all seven offsets in some series
     -
     - 63 (not seed 21)
   * - random phase fails
     -
     - 64

On the head RTL all 64 seeds pass, in 68,017 to 70,857 cycles. With 1,000
requests the new random phase had missed seed 22 of 32, so 2,000 were kept.

From the old RTL at seed 1::

    ERROR cycle 44236 (52021536): set 115 with every way enabled again by a presetn
      of 2 pclk periods at phase 3.43 ns, loads 3 cycles apart: 6 requests
      unanswered, the oldest after 400 cycles
    ERROR cycle 62264 (73222464): one set with WAY_DISABLE alternating: 13 requests
      unanswered, the oldest after 1000 cycles
    FIGURE cycles 63128
    way_disable: 18 errors
    BENCH FAIL

The sign-off's own lines on the head::

    PASS  design       14 of 14 items passed, 6 s
    PASS  bench        16 of 16 items passed, 296 s
    PASS  coverage     3 of 3 items passed, 297 s
    SIGNOFF PARTIAL l1d (not signed off): 3 passed; not run: lock, mutants,
      gatesim, size, equiv, rtl, structure, crossings, frozen, placement, ...

Coverage stays at 99.9% of lines and 98.9% of branches, and
``bench_max_cycles`` is now 68,519 (the ``way_disable`` run at seed 1, which
was 48,834). All twelve bench runs take about 3 s together.

What remains
------------

* Input A still reaches the hang at three of the seven offsets (-4, -1, 0).
* Every case reaches the hang only in the cycle in which a later miss's probe
  is in flight as the way-0 entry retires. The spacings and the random
  phase's settings were chosen by running them on the old RTL, so a schedule
  change in the pipeline or in the fabric model can move those windows
  again. Offset -5 of input C is the edge case (not reached at seed 21).
* The ``pclk`` phase now varies, but it covers only the APB side's reset and
  first access. It does not help to reach the hang.
* The check that the set still serves misses after the ``presetn`` case
  passes on the old RTL too, since the answer bound ends a hang with a core
  reset.
* A hang whose waiting misses hold only stores, which are answered at
  latency 5, is not seen by the answer bound but by the watchdog of 3,000
  cycles without progress, which ends the run. A trial variant of the
  random phase met it once on the old RTL, and the committed phase did not
  at seeds 1 to 64.
* Mutants and the gate-level runs were not run. The ``way_disable`` run is
  now the longest of the bench (the ``miss`` run takes 33,136 cycles), and
  ``gatesim`` repeats it on two netlists from four starts.
* The other weaknesses of runs/signoff_rtl_mends are unchanged: the
  ``errors`` checks rely on the lowest free miss entry being taken and sweep
  a window of a few cycles, and the ``core_reset`` check reads LOAD_MISSES
  only.
