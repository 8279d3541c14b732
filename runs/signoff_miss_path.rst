Run at fc4408c: the miss-path change (stopped)
==============================================

One ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of
``fc4408c`` with an empty build folder, started at 05:48 beside the run at
``51a1fea`` (runs/signoff_reroute). The commit is the flow of ``51a1fea``
with the refill and eviction change (``1e63a1b``, ``0efe50d``) and the
pending dirty-miss row removed; it was merged into the main line at
``1a23987``. The run was stopped in the new route of its sizing and
buffering ECO, when the work of the day was handed in, so it has no sign-off. This record keeps what it
had measured by then.

Why the RTL changed
-------------------

The bench's dirty-miss rate (R14 in ``+test=miss``) was 0.113 lines a
cycle against the goal of 0.125. Counted by a temporary monitor in the
bench (not committed) over its window of 127 lines
after the first (1,119 cycles, 8.8 a line), the line buffer's write port
was busy in 993 cycles (501 R beats and 492 eviction halves),
``axi_rready`` held back R beats in 153 cycles, the eviction engine spent
nine cycles on each victim, and misses came in batches of eight whose
refills arrived while the fill engine was idle. The change sends eviction
beats from the staging register straight to W while W has room, overlaps
the eviction engine's check, read and send, and lets the fill engine pause
for four cycles after a fill when a refused request waits and half the
miss entries are free. Each step was judged in the bench: 0.116, 0.123
and 0.143 lines a cycle. The window then takes 875 cycles, 7.0 a line,
with 502 R beats on the write port, no R stall, and all 503 W beats sent
straight.

Lines of one set are now filled in the order they missed. The bench's N6
check had failed at seeds 2, 8 and 12 of 16 of ``+test=miss`` on the
earlier RTL (a later miss of a set whose data came first was answered
ahead of a miss waiting for a way; the sign-off runs seed 1, where it
passes). On the merged RTL all eleven tests print ``BENCH PASS`` at each
of the seeds 1 to 16 (176 runs, Verilator, with a plain model of the clock
gate), and the dirty-miss rate lies between 0.140 and 0.146.

At placement the first version lost 43 ps on the request admission path
(``u_core.sb_s2_set[0]`` to ``u_core.u_lookup.ready_q``, -48.5 ps, against
-5.4 ps for the earlier RTL), because a compare of ``req_addr`` with all
eight miss lines loaded the request pins, and a pairwise set compare of
the miss entries sat in front of the fill pick. Both decisions now come
from flops: the refused request's line is registered before the compare,
and a bit per pair of entries records, at allocation, which older entry
of the same set a new entry waits for. Placement then gave WNS -3.2 ps.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis to legal placement
     - 721 s
     - 65,839 cells, 53.6% of the fixed core (63,420 and 53.0% before);
       WNS -3.2 ps, TNS -5.0 ps at placement
   * - clock tree and its repairs
     - 723 s
     - as in runs/signoff_reroute
   * - first and second global route with repair
     - 898 s
     - first route WNS -40.0 ps (-33.7 ps in runs/signoff_reroute);
       second route WNS +7.2 ps, hold +10.5 ps (+17.4 and +11.9 ps)
   * - detailed route
     - 3,549 s
     - 23 markers left after the 20 iterations (0 after 5 in
       runs/signoff_reroute): 9 shorts, 7 end-of-line keep-outs, 6
       spacing, 1 end-of-line spacing, all within x 2.9 to 4.4 um and
       y 44.8 to 49.7 um, at the west edge among the request pins
   * - ECO (threshold-voltage swaps)
     - 121 s
     - extracted WNS -0.4 ps with 185 slew misses (+17.9 ps and 71 in
       runs/signoff_reroute); 1 swap gave +4.4 ps, 182 misses
   * - ECO (sizing and buffering, route of every net)
     - stopped
     - after slew repair 9 misses and WNS -24.3 ps, after setup repair
       +0.3 ps, after hold repair hold +10.1 ps; 961 cells added, 1,902
       nets changed (894 and 1,742 in runs/signoff_reroute); the new
       route stood at 447 markers after its 7th iteration at 08:06, on
       the same course as the first detailed route

Cause and next step
-------------------

The detailed route met a pin-access hot spot at the west edge, where the
request pins arrive: the change registers the refused request's line, so
``req_addr`` drives more flops near its pins than before. The sizing and
buffering ECO routes every net again from its guides, and so has a second
chance at these markers, but the sign-off's ``routing`` check has not
judged the result. The next full run at the head has to show whether the
markers go; if not, the request-pin flops of the new register should be
kept out of the pin field's first microns, or the register fed from the
request word that is already registered.

What failed or went unchecked
-----------------------------

The sign-off did not run on this RTL beyond CI's ``lock``, ``design``,
``bench``, ``mutants`` and ``coverage`` checks at ``1a23987`` (dirty-miss
rate 0.145, hit rate 27.18 GB/s, latency 5 cycles). Gate-level
simulation, equivalence, the routed timing and every layout check wait
for the next full run. Because the run shared the machine with another
full run, its stage times are not comparable with a run alone.
