Placement after pipelining the core
===================================

The core of commit ``d3b84d6`` moves the tag compare and parity check to S2,
registers the replay and probe requests into S1, selects store-buffer entries
one-hot with their row compares a cycle early, and decides admission from
precomputed counts. Commit ``172d023`` then sets ``SB_ENTRIES`` to 5. The flow
of ``f79dab7`` took it through synthesis, floorplan, timing-driven global
placement and stitch, electrical repair, timing repair of the worst 5% of the
failing endpoints, and legalisation.

First run
---------

Only five endpoints failed after legalisation, three of them scan outputs::

    -153.8 scan_out[0]
     -49.2 scan_out[1]
      -4.5 scan_out[5]
      -0.8 u_core.u_lookup.s4_row[63]$_DFFE_PP_/D
      -0.2 u_counters.counts[383]$_SDFF_PN0_/D

In the functional mode a scan output keeps half a core period (588 ps) of
output delay. The stitch ended each chain at the top of its slice of flops,
and the slices of the west half lie up to 150 um from the scan pins over
channel B. Ending each chain on the nearest flop of its own slice (commit
``9be65a8``) changed nothing, since those flops were the nearest already.
Commit ``534038b`` lets each chain end on the free flop of its domain nearest
its pin, taken from whichever chain holds it; each chain keeps one long hop,
which is timed in the shift mode at 10 ns.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cff4a51`` (first placement)
     - ``172d023``
     - ``534038b``
   * - synthesized cells
     - 67,979
     - 64,930
     - 64,930
   * - core
     - 242.568 x 161.730 um
     - 241.164 x 160.650 um
     - 241.164 x 160.650 um
   * - setup WNS at SS
     - -662.1 ps
     - -153.8 ps
     - -0.96 ps
   * - setup TNS at SS
     - -1,858 ns
     - -208 ps
     - -1.6 ps
   * - failing endpoints
     - 6,124
     - 5
     - 2
   * - hold at SS, ideal clocks
     - -3.6 ps
     - -7.4 ps
     - -7.4 ps
   * - area with macros
     - 24,207 um2 (62%)
     - 23,699 um2 (61%)
     - 23,705 um2 (61%)

Setup is at the slow corner with placement estimates, the 1.113 late derate,
35 ps of uncertainty and ideal clocks. Timing repair changed 311 cells to
SLVT and resized 53. The two remaining endpoints miss by under a picosecond.
Two data pins still show 78.6 ps of slew against 70 ps; repair after the clock
tree has to clear them. Hold, the tree, routing and IR drop were not run here.

Commit ``eecf36c`` later moved the line-buffer pair by up to 4 um to connect
its supply pins (see the flow bring-up record). The placement figures above
were not repeated after that move; only the CI run's global placement was.
