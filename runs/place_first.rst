First placement of the full design
==================================

RTL of commit ``cff4a51`` (``SB_ENTRIES`` = 6) through the flow of commit
``f79dab7``: synthesis, floorplan, timing-driven global placement, scan stitch,
electrical repair and legalisation. Timing repair did not finish (see below),
so the figures are those of the legal placement without it.

Figures
-------

=====================================================  ==========================
synthesized cells, flops                               67,979 cells, 9,673 flops
synthesized cell area                                  8,425 um2
core (53% from cells and 12,362 um2 of macros, 3:2)    242.568 x 161.730 um
die                                                    244.728 x 163.890 um
area after electrical repair, with macros              24,207 um2 (62%)
legalisation                                           0 failures, 26.9 um largest move
setup WNS / TNS at SS                                  -662.1 ps / -1,858 ns
failing endpoints of ``clk``                           6,119
hold at SS, ideal clocks                               -3.6 ps
slew over 70 ps                                        1 pin (76 ps)
SLVT share                                             1.5%
scan                                                   15 chains of 632 to 633 flops on ``clk``, one of 89 on ``pclk``
=====================================================  ==========================

Setup is at the slow corner with placement parasitic estimates, the 1.113
late cell derate and 35 ps of uncertainty, and ideal clocks.

Cells per unit, hierarchical synthesis: lookup 32,103, store buffer 16,889,
miss unit 13,525, AXI master 4,130, counters 2,513, APB slave 461, sleep
control 269, configuration copy 167. The estimate was 48,000 cells for the
whole block; the lookup and store buffer take most of the excess.

Diagnosis
---------

The worst paths are logic depth, not placement. The worst endpoint is the
address of ``u_tag0``::

    Startpoint: u_core.miss_line[209]$_DFFE_PP_
    Endpoint: u_core.u_tag0.u_macro/addr_in[1]
      68.6   68.6 v u_core.miss_line[209]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
      ...
    1753.1 data arrival time
    -662.1 slack (VIOLATED)

It runs through about 40 cells: a compare of the miss entries' line addresses
and the S1 tag arbitration, with six wire repeaters in a row on one net that
crosses from the miss unit in the south to the tags in the north. The other
large classes of failing endpoints are the store buffer's row images and masks
(1,728 endpoints, -599 ps) from the S3 hit decision, the data macros' address
and write data (-551 ps) from the drain and fill choice, ``s4_row`` (-481 ps),
and the admission decision behind ``req_ready`` (-438 ps).

``repair_timing`` over 6,124 endpoints printed no second progress line in 15
minutes and was stopped; limited to the worst 5% it still ran past 14
minutes. Sizing cannot recover 40% of the period.

Fix
---

The core is being pipelined at these points: the miss-entry compare and the
tag arbitration, the S3 hit into the store-buffer merge, the drain choice
into the macro inputs, and the admission decision. Placement is then run
again with timing repair. The target for this stage is a placed WNS no worse
than -59 ps (5% of the period).
