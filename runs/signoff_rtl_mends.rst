Run at 81615f4: the RTL mends and seven store buffer entries
============================================================

The first layout of the RTL of ``588dd09`` (three mends and ``SB_ENTRIES``
= 7) with the flow of ``81615f4``, in a clone whose build folder started
empty, on 15 cores (13 threads for routing, 8 for the sign-off, 4 for the
other stages). ``make signoff SIGNOFF_ARGS=--record`` was started three
times, and each start took the stages whose inputs were unchanged from the
build folder:

#. 13:00, at ``588dd09``: synthesis to the first global routes, stopped at
   13:33 because setup had fallen from -3.2 ps (release 1.1) to -105.9 ps
   after placement repair (see Placement below).
#. 13:34, at ``9417a9d`` (three timing-driven passes in global placement):
   global placement to the first ECO stage. The ECO repair stopped at its
   guard of 3,000 changed nets (3,130).
#. 15:29, at ``81615f4`` (guard at 4,000): the ECO repair to the views and
   the sign-off, 15:29 to about 18:00. The checkout had been brought to the
   commits that add the bench checks while the flow ran; they change no
   input of a flow stage, and the sign-off ran the bench of ``81615f4``.

The flow runs to the end, but the sign-off command gives ``SIGNOFF FAIL``
(below). The last ECO stage inverted one net, setup at SS misses by 11.8
ps, hold at TT and FF by up to 7.2 ps on scan paths, and the AXI clock gate
drives its root buffer at 102 ps. The head is not signed off.


Sign-off's own lines::

   PASS  lock, size, structure, design, bench, coverage, grid, placement,
         lvs, crossings, macros, drc, parasitics, corners, mutants,
         constrained, routing, goals
   FAIL  gatesim, equiv, rtl, electrical, slack, clocks, sdc, exceptions
   ERROR power, ir (the workload fails on the final netlist)
   SIGNOFF FAIL l1d (not signed off): 18 passed; failed: gatesim, equiv,
         rtl, power, ir, slack, clocks, electrical, sdc, exceptions

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Check
     - Failure and cause
   * - gatesim, equiv, rtl, power, ir
     - the last ECO stage inverted one net (see The inverted net)
   * - slack
     - setup -11.8 ps at SS (3 endpoints, -24.5 ps in all), hold -2.8 ps at
       TT and -7.2 ps at FF (6 and 8 scan paths into
       ``u_core.u_axi_master.spare_data``)
   * - clocks
     - port skew of ``clk`` 63.6 ps at SS (at most 58.8), 167 AXI port
       registers late
   * - electrical
     - ``u_core.u_gate_axi.u_icg/GCLK`` and the root buffer's input 102 ps
       at SS, ``u_core.u_line_buffer.u_macro_low/wclk`` 84 ps at TT
   * - sdc, exceptions
     - a bound of 6.176 ns from ``rst_n`` to ``apb_pslverr`` and
       ``apb_prdata`` that matched no path and exceeded the 1.176 ns limit;
       dropped at ``9f40f9e``, after which the early sign-off on this
       run's placement passes both (it timed nothing, so the layout is
       unaffected)

Own checks: SLVT share 4.3% of 102,931 cells, scan shift 16 of 16 chains
(10,402 scan flops), four-state simulation 187 samples, Liberty views 8 of
8 arcs at each corner. The trunk share fails on 26 of 273 nets (98.4% of
6,720.5 um on M5 to M7). The floorplan checks failed on the utilization
(55.0% against 53%), which the check has reported without judging it
since ``95a5de8``.

The bench figures of the sign-off: 27.18 GB/s on the 1:1 mix, 27.10 GB/s
for loads alone, for each of the six store patterns and for the random
order, 0.675 and 0.510 requests a cycle with partial stores, 5 cycles of
load-hit latency, 0.145 dirty-miss lines a cycle. Mutants 96.7% and 90.0%,
coverage 99.9% of lines and 98.9% of branches.


RTL changes and their bench checks
----------------------------------

The RTL of this run is that of ``588dd09`` (see the specification, Changes
after RTL freeze). Each mend has a bench check that fails on the RTL of
release 1.1 (``a9431bb``) and passes on this one. We built the bench of
``66423a8`` on the ``rtl/`` of ``a9431bb`` with Verilator (``--binary``, a
latch model for the kit's clock gate) and ran the three runs:

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Fault
     - Bench check
     - On the RTL of ``a9431bb``
   * - A store that meets the edge at which its line's refill fails lands
       in another line
     - ``+test=errors``: a 256-bit store to a failing line swept across
       the failing edge in eight sets, then a new line of the set through
       the same miss entry
     - ``load size 5 at 00002bd000 (id 32) data 07d41bae...``, expected
       memory's row, twice; BENCH FAIL
   * - Enabling ways while misses wait for a way hangs the set
     - ``+test=way_disable``: input A at seven offsets around the failing
       beat, and 1,000 random requests to one set while WAY_DISABLE
       alternates between 0xC and 0xE; every request answered within a
       bound
     - ``set 100 with every way enabled again: 5 requests unanswered``,
       also sets 103 and 104 and the random phase; BENCH FAIL
   * - A counter read that ``rst_n`` meets late returns the old count
     - ``+test=core_reset``: 16 reads of LOAD_MISSES with ``rst_n``
       asserted 2.1 ns later each time
     - ``LOAD_MISSES read cut by rst_n 1.95 pclk cycles before it
       completed: pslverr 0 data 3``, and nine more; BENCH FAIL

The sign-off's mutant draw moved with the RTL. One new survivor, mutant 100
(the choice of the miss entry whose dropped stores are counted, stuck for
entry 7), is caught by a failing refill with four waiting stores in miss
entry 7 in ``+test=errors`` (``27cda83``): DROPPED_STORES then reads 0x0b
where 0x0f is expected, and the block stays busy. The draw now catches 47
of 50. Survivors 3, 102 and 107 are the mutants 3, 100 and 105 of
runs/bench_first (same change, renumbered), held equivalent there.

Weaknesses of these checks, as found while writing them:

* The ``errors`` check of the first fault, and the one of mutant 100, rely
  on the lowest free miss entry being taken, which the interface does not
  state. The second checks ``axi_arid`` = 7 and fails loudly if that
  changes; the first would pass without reaching the case. Both sweep a
  window of a few cycles around the failing beat that a schedule change
  could move.
* The random phase of the ``way_disable`` check caught the old fault at 5
  of 7 seeds from 2 to 8 (and at seed 1, which the sign-off runs); the
  directed part failed at every seed from 1 to 8. Input C of the fault
  (``presetn`` in place of the WAY_DISABLE write) was run only in a scratch
  copy, where it failed on the old RTL and passed on the new.
* The ``core_reset`` check covers LOAD_MISSES, not STATUS, at the sign-off's
  clock periods only. A reset that asserts within the clear-to-pin delay of
  the sampling edge is not seen in simulation at all.

The inverted net
----------------

``equiv`` found 772 registers (miss entries' lines, victim tags, age and
slot fields, ``axi_araddr``) and 16 tag macro inputs whose next state
differs from synthesis, and ``gatesim`` failed every run on the final
netlist (``AR id 1 reused before its last R beat`` and the like) while
passing on the synthesised one. ``signoff run --only equiv`` with each
stage's database in place of the final one (``-D flow=``, one folder of
links a stage) gives:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Database
     - ``equiv``
   * - ``5_2_route.odb`` (detailed route)
     - PASS, 6 of 6
   * - ``5_3_eco.odb`` (threshold-voltage swaps)
     - PASS, 6 of 6
   * - ``5_4_eco_repair.odb`` (ECO repair and route)
     - PASS, 6 of 6
   * - ``5_5_eco_final.odb`` (last ECO stage)
     - FAIL, 4 of 6

The last ECO stage splits a net that no stronger driver can bring under the
slew bound with a new cell at the balance point of its loads, and it took
the driver's master for that cell. Of its 21 new cells one,
``eco_buffer_16``, is an ``INVx5_ASAP7_75t_SL`` behind the inverter
``_071442_``, so every load behind it saw the inverse. In release 1.1 every
such driver was a buffer. ``90dd41a`` gives an inverter or a gate a BUFx6f
of its threshold voltage.

Store buffer size
-----------------

``SB_ENTRIES`` went from 5 to 7 so that 256-bit store hits run at one a
cycle in every row pattern. ``scripts/store_buffer_sweep.sh`` at
``2b68b0a`` runs the workload run on copies of the RTL with each size
(table in the specification, Sizing). Five entries gave 16.32 GB/s on
stores alternating between two lines of one set and six gave 21.72; seven
and eight give 27.10 GB/s in all six patterns. The workload run now fails
below 27.0 GB/s for loads alone, stores alone (the lowest of the six
patterns) and a random-order mix, besides the 1:1 mix.

Placement
---------

The first run of this RTL, with the flow of release 1.1, was stopped after
its first global routes. The forwarding path from ``tag_equal`` through the
store buffer's entry select to ``u_core.u_lookup.s4_row`` ran from x = 85
to 214, back to 58 and out to 211 um, so its 1,219 ps held 21 wire and
repair buffers. Trials from the same floorplan at two threads:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Timing-driven global placement
     - After global placement
     - After placement repair
     - First global routes
   * - one pass at 40% overflow (release 1.1)
     - -101.5 ps
     - -105.9 ps
     - -157.6 ps
   * - one pass, net weight up to 5 on the worst 5% of nets
     - -101.5 ps
     - not run
     - not run
   * - three passes at 60, 40 and 20% (``9417a9d``)
     - -30.4 ps
     - +1.1 ps
     - (this run)

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Stage
     - Time
     - Result
   * - synthesis
     - 156 s
     - 69,459 cells, 21,003 um2 with the macros (54.4% of the fixed core)
   * - global placement, three timing-driven passes
     - 438 s
     - setup -30.4 ps, TNS -0.26 ns
   * - placement repair and legalisation
     - 185 s
     - setup +1.1 ps, TNS 0 (placement estimates)
   * - clock tree, setup and hold repair
     - 1,103 s
     - setup -1.9 ps on one endpoint. Register tree 330.3 ps at SS on
       average, gated registers 348.3 ps, the AXI gate's registers 374.5 ps
       (release 1.1: 328.6 and 326.0 ps)
   * - first global routes
     - 333 s
     - setup -110.5 ps, TNS -12.0 ns, hold -35.9 ps (release 1.1: -28.9 ps,
       +1.1 ps)
   * - repair on the first routes, second global routes
     - 1,029 s
     - repaired to +19.2 ps; on the second routes setup -41.0 ps, TNS
       -0.08 ns, hold +2.2 ps, 347 slew misses, no overflow, 963,368 um
   * - trunk pass and detailed route
     - 1,958 s
     - trunk pass 96, 6, 2, 0 markers on 273 trunk nets; the rest 0
       markers
   * - ECO, threshold-voltage swaps
     - 245 s
     - extracted setup -55.4 to -15.8 ps, 626 slew misses; 96 swaps
   * - ECO repair and route of every signal net
     - 3,014 s (and 337 s stopped at the guard)
     - 3,130 nets changed: setup 0.0 ps, hold +10.1 ps, 31 slew misses
       before the route; after it setup -36.6 ps, TNS -0.73 ns, 86 slew
       misses
   * - last ECO stage
     - 1,338 s
     - 37 slew swaps and 167 threshold-voltage swaps, 31 cells routed
       again: setup -11.8 ps, TNS -26.7 ps, 3 slew misses
   * - swap stage
     - 237 s
     - 21 swaps, all but one endpoint mended: setup -11.8 ps on
       ``u_core.u_lookup.ready_q``
   * - fill, database, GDS, views
     - about 1,300 s
     - 25,591 um2, 66%

What does not close
-------------------

The one failing endpoint after the last ECO stage (our own report on
``6_final.odb``, extracted, mode ``func`` at SS)::

   Startpoint: u_core.probe_claim$_DFF_P_ (clocked by clk, miss-path gate)
   Endpoint:   u_core.u_lookup.ready_q$_SDFF_PN0_ (clocked by clk, register tree)
     368.8   u_core.probe_claim$_DFF_P_/CLK
    1440.5   data arrival time
    1473.6   u_core.u_lookup.ready_q$_SDFF_PN0_/CLK (1,176 ps later)
    1428.7   data required time
     -11.8   slack (VIOLATED)

The data path is 1,072 ps of SLVT cells through the admission decision, and
the launching flop's clock arrives 71 ps after the capturing one's. The
gated trees came out 18 ps later than the register tree on average (348.3
against 330.3 ps at SS), where release 1.1 had them within 3 ps, so paths
from the miss path into the lookup lose that skew. The same report gives
a transition of 102 ps at the input of ``clkbuf_0_u_core.axi_clk``: the
AXI gate (``ICGx1``, at 119.7, 30.2 um) drives its root buffer 29 um away
(108.3, 12.4 um). The miss-path gate, also ``ICGx1``, gives 49 ps. The
clock transition limit is 45 ps.

Both are matters of the tree, not of the RTL or the data path: the gated
trees must be balanced against the register tree again for the larger
store buffer, and the gates must be sized or their root buffers placed next
to them. The database of each stage is kept, so the next run can start at
the tree stage.

Records
-------

The worst paths of the sign-off are in runs/signoff_rtl_mends_paths.txt
(``scripts/paths_excerpt.py``), and the layout picture of the final
database is runs/l1d_routed_rtl_mends.png (``make do-picture``). The cell
origin table, the coupling bound and the macro clock arrivals were not
made for this run, since its netlist is not the design's.

The ECO fix on this run's database
----------------------------------

The last ECO stage of ``90dd41a`` and the stages after it were run again
on this run's ``5_4_eco_repair.odb`` in a separate build folder, at six
routing threads from 17:46 to 18:25, beside the sign-off above. The stage planned the same 21 new cells, now
with a ``BUFx6f_ASAP7_75t_SL`` behind ``_071442_``, routed 62 nets again,
and ended at setup -11.8 ps on the same endpoint with 3 slew misses.
``signoff run --only equiv`` on its final database: PASS, 6 of 6. No other
sign-off check was run on it.
