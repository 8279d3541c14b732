First sign-off of the routed database
=====================================

``signoff run signoff/l1d.toml -j 12 --record --only bench,placement,macros,grid,routing,antenna,power,ir,drc,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,frozen,rebuilt,levels,goals,faults,record``
on the database of runs/route_first (flow at commit ``1fceb57``: detailed
routing stopped after seven iterations with 1,234 violations, then fill and
GDS), from the clone of that run. The logic checks (size, structure,
equiv, crossings, gatesim, rtl) ran on the same netlist before (runs/route_first,
section 6), and the function checks (design, bench, coverage, mutants) run
in CI. This is therefore not yet the one ``make signoff`` from a clean
checkout that the first pass asks for: that is open. Lines of the run as
printed (the checks still running when this record was written are listed
at the end)::

    signoff 1.6d: l1d (block, asap7); logs in build/signoff_route
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 95 s
    PASS  bench        16 of 16 items passed, 96 s
    PASS  grid         7 of 7 items passed, 141 s
    FAIL  lvs          6 of 7 items passed, 477 s
            fail shorts: 1 shorts: VSS to clknet_0_clk_regs
            note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64, fakeram7_256x256, fakeregfile_64x64
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  power        4 of 4 items passed, 555 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: the power of fakeram7_256x256, fakeregfile_64x64, fakeram7_128x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  macros       15 of 15 items passed, 725 s
    PASS  parasitics   3 of 3 items passed, 810 s
    FAIL  electrical   13 of 19 items passed, 810 s
            fail slew/func/SS: 2419 pins over; worst place51413/A 0.2991 ns (at most 0.07), place49949/A 0.2573 ns (at most 0.07)
            fail slew/func/TT: 1199 pins over; worst place51413/A 0.2837 ns (at most 0.07), _075107_/C2 0.2352 ns (at most 0.07)
            fail slew/func/FF: 910 pins over; worst place51413/A 0.2761 ns (at most 0.07), place46946/A 0.2304 ns (at most 0.07)
            fail slew/shift/SS: 2419 pins over; worst place51413/A 0.2991 ns (at most 0.07), place49949/A 0.2573 ns (at most 0.07)
            fail slew/shift/TT: 1199 pins over; worst place51413/A 0.2837 ns (at most 0.07), _075107_/C2 0.2352 ns (at most 0.07)
            fail slew/shift/FF: 910 pins over; worst place51413/A 0.2761 ns (at most 0.07), place46946/A 0.2304 ns (at most 0.07)
    FAIL  slack        27 of 45 items passed, 812 s
            fail setup/func/SS: -0.082355 ns (at least 0), u_core.u_lookup.tag_equal[0]$_DFFE_PP_/QN to u_core.u_lookup.s4_row[47]$_DFFE_PP_/D; 91 of 20418 endpoints miss, by 1.316 ns in all
            fail output_setup/func/SS: -0.052393 ns (at least 0), u_core_reset_sync.second_stage$_DFF_PN0_/QN to axi_awvalid; 4 of 523 endpoints miss, by 0.1532 ns in all
            fail hold/func/SS: -0.02935 ns (at least 0), u_core.u_miss_unit.staging[189]$_DFFE_PP_/QN to u_core.data_row[685]$_DFFE_PP_/SI; 5 of 20410 endpoints miss, by 0.1199 ns in all
            fail hold/func/TT: -0.041781 ns (at least 0), u_core.u_miss_unit.staging[189]$_DFFE_PP_/QN to u_core.data_row[685]$_DFFE_PP_/SI; 94 of 20410 endpoints miss, by 0.7081 ns in all
            fail hold/func/FF: -0.04742 ns (at least 0), u_core.u_miss_unit.staging[189]$_DFFE_PP_/QN to u_core.data_row[685]$_DFFE_PP_/SI; 338 of 20410 endpoints miss, by 3.082 ns in all
            fail recovery/shift/SS: -4.3348 ns (at least 0), rst_n to u_core_reset_pclk_sync.first_stage$_DFF_PN0_/RESETN; 2 of 6 endpoints miss, by 8.67 ns in all
            fail setup/shift/SS: -4.4227 ns (at least 0), rst_n to u_apb.core_running$_DFF_P_/D; 2 of 20415 endpoints miss, by 8.475 ns in all
            fail output_setup/shift/SS: -0.76884 ns (at least 0), rst_n to req_ready; 6 of 523 endpoints miss, by 4.064 ns in all
            fail hold/shift/SS: -0.02935 ns (at least 0), u_core.u_miss_unit.staging[189]$_DFFE_PP_/QN to u_core.data_row[685]$_DFFE_PP_/SI; 5 of 20409 endpoints miss, by 0.1199 ns in all
            fail recovery/shift/TT: -4.2053 ns (at least 0), rst_n to u_core_reset_pclk_sync.first_stage$_DFF_PN0_/RESETN; 2 of 6 endpoints miss, by 8.411 ns in all
            fail setup/shift/TT: -4.2656 ns (at least 0), rst_n to u_apb.core_running$_DFF_P_/D; 2 of 20415 endpoints miss, by 8.252 ns in all
            fail output_setup/shift/TT: -0.59299 ns (at least 0), rst_n to req_ready; 6 of 523 endpoints miss, by 3.162 ns in all
            and 6 more in report.json
            note: paths that touch fakeram7_128x64, fakeram7_256x256, fakeregfile_64x64 are estimates: the timing views are typical only
            note: the worst paths are in build/signoff_route/timing/MODE/CORNER/setup.rpt and hold.rpt
    PASS  corners      11 of 11 items passed, 812 s
            note: one set of RC rules serves the slow and the fast corner
    PASS  ir           2 of 2 items passed, 891 s
            note: static, with ideal supplies: VDD over its 30 pin shapes on M9; VSS over its 30 pin shapes on M9
    FAIL  drc          3 of 8 items passed, 1017 s
            fail rule/M5.AUX.3: 312 of 'M5 may not bend' at (87.94, 71.10) in l1d, (87.96, 71.10) in l1d, (91.10, 71.10) in l1d and 309 more; stock blocks have none
            fail rule/M5.W.3: 131 of 'M5 horizontal width may not be an even integer multiple of its minimum width' at (91.12, 71.17) in l1d, (87.95, 71.32) in l1d, (95.00, 70.88) in l1d and 128 more; stock blocks have none
            fail rule/M6.AUX.3: 2 of 'M6 may not bend' at (55.92, 80.32) in l1d, (55.92, 80.35) in l1d; stock blocks have none
            fail rule/M6.W.3: 63 of 'M6 vertical width may not be an even integer multiple of its minimum width' at (85.23, 63.70) in l1d, (85.13, 63.70) in l1d, (78.51, 62.86) in l1d and 60 more; stock blocks have none
            fail rule/M7.W.3: 88 of 'M7 horizontal width may not be an even integer multiple of its minimum width' at (70.61, 68.14) in l1d, (70.61, 68.40) in l1d, (127.70, 72.43) in l1d and 85 more; stock blocks have none
            note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64, fakeram7_256x256, fakeregfile_64x64
            note: the deck ran on 85 of the die's 425 windows; --seed draws others
            note: 51844 markers lie in 16 rules that stock blocks break too, and are not judged

Reading
-------

* ``lvs``: one short, VSS to ``clknet_0_clk_regs``, left by the unconverged
  router.
* ``drc``: beyond the classes that stock blocks break, only width and bend
  rules of M5 to M7 (``M5.AUX.3``, ``M5.W.3``, ``M6.AUX.3``, ``M6.W.3``,
  ``M7.W.3``). The deck wants widths that are not even multiples of the
  minimum, and the clock trunk's rule of twice the width gives exactly
  that; the router's ``Rect Only`` markers on M5 are the same wires. The
  two-cut grid stacks add no class of their own.
* ``electrical``: 2,419 pins over 70 ps at SS. The repairs ran on placement
  estimates; routing detours added load and no repair has run on the
  routed wires (the ECO stage, ``ECO=1``, is written for that).
* ``slack``: functional setup -82.4 ps at SS on 91 endpoints, hold down to
  -47.4 ps at FF on 338 endpoints; in shift mode, ``rst_n`` misses by over
  4 ns into the reset synchronisers and the APB registers, because the
  shift constraints time it at half the 10 ns shift period into paths that
  ``scan_mode`` opens. The project's own extraction
  (``make do-check-port-skew``) had read +73.6 ps setup and -19.3 ps hold
  because it never passed its parasitics to the timer. With its SPEF read
  back it gives -82.4 ps, the sign-off's figure (runs/route_first,
  section 8).
* ``power``, ``ir``, ``grid``, ``macros``, ``placement``, ``parasitics``,
  ``corners`` and ``bench`` pass; ``antenna`` (no rules in the kit),
  ``frozen`` and ``rebuilt`` are not applicable.

Not finished when this record was written: ``routing``, ``clocks``,
``sdc``, ``constrained``, ``exceptions``, ``goals`` and ``record``. Their
first figures on a routed database are open; ``sdc``, ``constrained`` and
``exceptions`` pass in CI's early run on the placed database, and ``goals``
holds the dirty-miss rate, open in ``signoff/pending``.
