RTL check and register names
============================

The sign-off's ``rtl`` check failed on the routed database of
runs/route_first while ``equiv`` passed::

    FAIL  rtl          3 of 6 items passed, 1471 s
            fail outputs: 3 of 587 outputs differ from the RTL: axi_awid[0], axi_awid[1], axi_awid[2]
            fail registers: 5120 of 9270 registers' next states differ from the RTL
            fail macros: 1070 of 1504 macro inputs differ from the RTL
            note: 301 registers of the RTL have no partner: u_core.u_lookup.line_dirty[127][2], ...
            note: 306 registers of the final netlist have no partner: _119275_, _119276_, ...

The RTL had not changed since that run, so the difference came from
synthesis. The check pairs registers by name and proves each pair's next
state with the unpaired registers left free. Two memory passes inside
``synth -run :fine`` renamed registers, and the free registers then spread
the failure to thousands of paired ones.

Cause
-----

``memory_dff`` folded read address flops into the read ports of several
arrays (synth.log, ``merged address FF to cell`` for queue_slot, line_dirty,
line_valid, line_lru and the miss unit's line, stores and way).
``memory_map`` then rebuilt those ports around address registers with
private names, so ``rename -wire`` had no name to give them. These are the 16 flops
``_119275_`` to ``_119290_`` of 1_synth.v (3 on ``u_core.miss_clk`` for the
miss unit's line, 7 on ``clk`` for the S2 read of line_dirty, 6 on
``u_core.axi_clk`` for the two queue_slot reads behind axi_awid). Each copies an
address register of the RTL, but the check found no partner for it.

``opt_mem_widen`` widened the store buffer's mask, set, miss and hold_miss
arrays by a factor of 8 (synth.log, ``Widening base width of memory``), so
each became a single word. The mask came out as 160 flops named
``mask[0][0]`` to ``mask[0][159]`` where the RTL has ``mask[0][0]`` to
``mask[4][31]``. This was visible only after the first cause was removed.

Fix
---

flow/synth.tcl now maps the register arrays to flops right after reading
the RTL (``proc``, ``memory_collect``, ``memory_map``), so synth's memory
passes find nothing to merge or widen. The netlist has 9,515 flops and
clock gates, every one named after its RTL register (the 16 copies are
gone), and is smaller:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Area (um2)
     - Unnamed flops
     - rtl items passed
     - Unpaired (RTL, netlist)
   * - before (routed database, route_first)
     - 64,930
     - 20,341
     - 16
     - 3 of 6
     - 301, 306
   * - ``synth -nordff`` only (trial, synthesised netlist)
     - 64,951
     - 20,339
     - 0
     - 4 of 7 (registers, macros fail)
     - 172, 138
   * - arrays mapped first (synthesised netlist)
     - 63,578
     - 20,240
     - 0
     - 7 of 10 (only the pending rows fail)
     - 0, 0

With the fix every item passes::

    ports:     the same port bits as the RTL
    outputs:   587 of 587 outputs proved equal to the RTL
    registers: 9549 of 9556 registers' next states proved equal to the RTL
    clocks:    9511 of 9511 registers' clocks and edges proved equal to the RTL
    resets:    9511 of 9511 registers' resets and sets proved equal to the RTL
    macros:    1504 of 1504 macro inputs proved equal to the RTL
    random:    0 differences from the RTL in 64 random runs of 20000 cycles

Open points
-----------

The run used the synthesised netlist read into OpenROAD and written as the
final database, without scan, placement or routing. The three ``rtl`` rows
were taken out of signoff/pending ahead of the full rebuild from the new
netlist. On that rebuild's final database ``rtl`` passes 7 of 7 items, and
``equiv`` and ``gatesim`` pass too (runs/signoff_full).

The diagonal bits ``u_miss_unit.allocated_before[1][1]`` to ``[7][7]`` were
not decided by the proof and rest on the random runs, as a note of the check
says.
