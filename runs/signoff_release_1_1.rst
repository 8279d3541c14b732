Release run at 9228cec (release 1.1)
====================================

One uninterrupted ``make signoff SIGNOFF_ARGS=--record`` from a clean clone
of ``9228cec`` with an empty build folder, from 01:24 to 06:52 (5 h 28 min, of which the sign-off took 60 min
on 15 cores; 12 threads for routing, 8 for the sign-off, 4 for the other
stages). Its RTL and flow are those of ``fa4cdaf``, as in
runs/signoff_eco_retry; the commits between them change documents and
records only. The machine was shared with CI of the same commit (01:25
to 01:40), the one-thread report of the cell origin below, and the trials
of runs/trunk_structure at four threads (tree stages, global routes and
trunk passes, from 01:27 to 05:52, when the last one was stopped). Then ``signoff run
signoff/l1d.toml --release`` ran on the same build with its own folder
(``build/signoff_release``), from a second clone of ``9228cec`` whose
``build`` links to the same folder, from 05:51 to 06:49.

Sign-off's own lines::

   PASS  lock, size, design, structure, bench, coverage, equiv, crossings,
         grid, gatesim, lvs, placement, power, macros, mutants, electrical,
         parasitics, slack, corners, rtl, drc, ir, exceptions, constrained,
         clocks, sdc, routing, goals
   SIGNOFF PASS l1d: 28 passed; not applicable: frozen, antenna, rebuilt,
         levels, faults, record

Release verdict (``--release``)::

   PASS  the same 28 checks, and record (23 of 23 items passed)
   SIGNOFF PASS l1d: 29 passed; not applicable: frozen, antenna, rebuilt,
         levels, faults

The release bars pass as well, and ``record`` compares the run's figures
with ``runs/signoff.csv`` and finds them equal. The command was expected
not to pass while ``signoff/pending`` holds the trunk share row, but that
row names no check of the command: the trunk share is the specification's
target that only the own check ``make do-check-trunk`` measures, and that
check fails (229 of 245, below). So ``--release`` reports nothing open,
and the block is still not signed off as a whole.

Against runs/signoff_eco_retry
------------------------------

Every database of the run is byte-equal to the same file of
runs/signoff_eco_retry, from ``1_synth.v`` through every stage to
``6_final.odb``, and so are the netlists, LEF, Liberty models and SDC of
the views. The SPEF files differ only in their ``*DATE`` line, and the GDS
only in the time stamps of its library and structure records (checked
record by record, 17,300,449 records). Every stage report is equal, the
last ECO stage met DRT-1231 on the same two pins and routed their nets
again, the sign-off's ``runs/signoff.csv`` is rewritten unchanged, and the
own checks' log differs only in the checkout's path. No stage differs, so
the figures of the README table hold for this run. The run took 5 h 28
min against 6 h 10 min, because it shared the cores only with trials at
four threads.

Hand-off views
--------------

``make views`` in the run wrote the GDS, LEF, netlists, Liberty models at
SS, TT and FF, SPEF per corner, the SDC of both modes and the trunk list
into ``build/flow/results/``. The own Liberty check (``make
do-check-liberty``, in ``make own-checks``) compared them with the block's
own timing: 8 of 8 arcs within 2 ps or 1% at each of SS, TT and FF.

Own checks
----------

The own checks pass except the trunk share: SLVT share 3.5% of 99,103
cells, port registers and clock pins 0 failures, scan shift 16 of 16
chains (9,648 scan flops), the four-state simulation, the Liberty views
and the floorplan checks (162 of 162 on both databases). The trunk check
fails on the same 16 nets as in runs/signoff_eco_retry (229 passed, 16
failed), so ``make signoff`` exits with an error after the PASS.

Where the cells come from
-------------------------

The flow takes the block from 65,831 cells after synthesis to 99,103 in
the final database (+51%), and the cells and macros from 53.5% to 64.4% of
the core by their LEF outlines (53.9% to 64.7% with the taps, as the
sign-off counts them). ``make cell-origin`` (``scripts/cell_origin.py``)
compares each stage's database with the one before it by instance name: a
name that appears is an added cell, a name that goes is a removed one, and
a new master under the same name is a resize or a threshold-voltage swap.
The kind comes from the name prefix that OpenROAD or the flow gives a new
instance, and a hold buffer is a port chain or a scan path by what it
reaches through buffers. Power is each cell's total in the sign-off's
workload power table (TT, mode ``func``), and the share is of the
sign-off's 63.15 mW, of which the eight macros take 39.48 mW. A cell
counts as the sign-off counts placed cells, an instance with a signal pin
that is not a macro, so taps (4,610) and fill are not counted. The tables
below were written by that script on this run's build.

Cells by stage
~~~~~~~~~~~~~~

Area is the master's outline (LEF width by height) in square microns. It is negative for removed cells, and for resized cells it is the change of outline. The number in parentheses after a resize kind is the number of threshold-voltage swaps among the resizes. Power is in mW on the final database, and its share is of the sign-off total of 63.15 mW. For resized cells the power is shown in parentheses, because those cells are already counted in the row where they were added.

================  ==================================  =======  =======  =======  =======  ========  ========  =======
Stage             Kind                                Added    Removed  Net      Resized  Area um2  Power mW  % power
================  ==================================  =======  =======  =======  =======  ========  ========  =======
1 synthesis       synthesis buffers                   7,180             7,180             525.1     0.000     0.00
1 synthesis       registers                           9,654             9,654             2,815.6   8.726     13.82
1 synthesis       clock gates                         4                 4                 1.0       0.006     0.01
1 synthesis       logic gates                         48,991            48,991            4,953.1   2.316     3.67
1 synthesis       tie cells                           2                 2                 0.1       0.000     0.00
2 floorplan       scan flop swaps                                                9,648    703.3     (8.723)
3_0 global place  synthesis buffers                            7,180    -7,180            -525.1
3_0 global place  slew/cap buffers, global placement  18,490            18,490            1,948.5   4.178     6.62
3_0 global place  resizes                                                        2,090    74.5      (0.179)
3_1 scan stitch   scan enable buffers                 16                16                1.6       0.000     0.00
3_2 place resize  tie cells                           217      2        215               9.4       0.000     0.00
3_2 place resize  port buffers                        980               980               72.6      0.266     0.42
3_2 place resize  slew/cap buffers, later repairs     7,089             7,089             717.3     0.989     1.57
3_2 place resize  resizes                                                        199      4.6       (0.017)
3_3 place timing  setup buffers                       7                 7                 0.5       0.000     0.00
3_3 place timing  resizes (506 VT)                                               532      1.0       (0.022)
3 detail place    no change                                                               0.0
4_1 cts           clock tree buffers                  754               754               182.2     5.952     9.43
4_1 cts           clock gate resizes                                             2        0.1       (0.003)
4_2 cts setup     slew/cap buffers, later repairs     203               203               15.4      0.013     0.02
4_2 cts setup     setup buffers                       30                30                2.3       0.002     0.00
4_2 cts setup     resizes (736 VT)                                               756      1.3       (0.202)
4 cts hold        hold, port chains                   1,365             1,365             99.5      0.503     0.80
4 cts hold        hold, scan paths                    2,352             2,352             171.5     0.061     0.10
4 cts hold        hold, register to register          1,331             1,331             97.7      0.168     0.27
5_0 first grt     no change                                                               0.0
5_1 grt repair    slew/cap buffers, later repairs     4,548             4,548             346.5     0.287     0.46
5_1 grt repair    setup buffers                       28                28                2.5       0.002     0.00
5_1 grt repair    hold, port chains                   28                28                2.0       0.003     0.00
5_1 grt repair    hold, scan paths                    1,971             1,971             143.7     0.057     0.09
5_1 grt repair    hold, register to register          224               224               16.3      0.011     0.02
5_1 grt repair    resizes (622 VT)                                               824      6.0       (0.196)
5_2 route         no change                                                               0.0
5_3 eco swaps     no change                                                               0.0
5_4 eco repair    slew/cap buffers, later repairs     748               748               68.2      0.124     0.20
5_4 eco repair    hold, port chains                   1                 1                 0.1       0.000     0.00
5_4 eco repair    hold, scan paths                    30                30                2.2       0.001     0.00
5_4 eco repair    hold, register to register          40                40                2.9       0.001     0.00
5_4 eco repair    resizes (1 VT)                                                 71       1.6       (0.010)
5_5 eco final     slew/cap buffers, later repairs     2                 2                 0.3       0.000     0.00
5_5 eco final     resizes (2 VT)                                                 2        0.0       (0.000)
5_6 eco swaps     no change                                                               0.0

6 final           counted cells                       106,285  7,182    99,103            12,465.6  23.666    37.48

1 synthesis       SRAM macros (not counted)           8                 8                 12,362.5  39.481    62.52
2 floorplan       taps (not counted)                  4,610             4,610             134.4     0.000     0.00
6 final           fill (not counted)                  451,685           451,685           12,724.5  0.000     0.00
================  ==================================  =======  =======  =======  =======  ========  ========  =======

The 65,831 synthesized cells, plus 40,454 added and less 7,182 removed in the flow, give 99,103 cells, which is the sign-off's placed-cell count. Counted cells and macros cover 53.5% of the 38,582.6 um2 core at synthesis and 64.4% in the final database, or 53.9% and 64.7% with the taps, as the sign-off reports utilisation. The floorplan's 53% is the Liberty area that synthesis reports, which runs slightly below the LEF outlines.

Final database by kind
~~~~~~~~~~~~~~~~~~~~~~

The sign-off total contains 21.00 mW that the limits add to the 8 macros (power.macro_mw) on top of their Liberty power, and the macro row carries it. The counted cells draw 23.67 mW. Own mW is the internal and leakage power alone, without the switching power of the net that the cell drives.

==================================  =======  ========  ========  =======  ======
Kind                                Cells    Area um2  Power mW  % power  Own mW
==================================  =======  ========  ========  =======  ======
registers                           9,654    3,519.0   8.726     13.82    8.531
clock gates                         4        1.1       0.006     0.01     0.003
logic gates                         48,991   5,034.6   2.316     3.67     1.391
tie cells                           217      9.5       0.000     0.00     0.000
port buffers                        980      72.8      0.266     0.42     0.112
scan enable buffers                 16       2.5       0.000     0.00     0.000
slew/cap buffers, global placement  18,490   1,953.7   4.178     6.62     1.759
slew/cap buffers, later repairs     12,590   1,148.8   1.414     2.24     0.602
setup buffers                       65       5.3       0.004     0.01     0.002
clock tree buffers                  754      182.2     5.952     9.43     2.684
hold, port chains                   1,394    101.6     0.506     0.80     0.243
hold, scan paths                    4,353    317.3     0.119     0.19     0.085
hold, register to register          1,595    117.0     0.179     0.28     0.104
taps                                4,610    134.4     0.000     0.00     0.000
fill                                451,685  12,724.5  0.000     0.00     0.000
SRAM macros                         8        12,362.5  39.481    62.52    18.204

all instances                       555,406  37,686.9  63.146    100.00   33.720
==================================  =======  ========  ========  =======  ======

The largest single source is the timing-driven global placement: its
electrical repair runs at about 40% overflow and keeps its result (the log
shows ``keep resizer changes at: 1``), so 18,490 of its buffers stay in the
final netlist, 56% of the growth, with 1,949 um2 and 4.2 mW, more than
all the logic gates from synthesis (2.3 mW). The later slew and
capacitance repairs add 12,590 buffers (1,149 um2), hold repair 7,342
(536 um2), of which 4,353 sit on scan connections and cost little power on
the functional workload, and the clock tree 754 buffers that draw 6.0 mW.
For area, the first candidate is a global placement whose repair is not
kept, so that the repair after it buffers the final placement; the second
is the scan-path hold buffers, which a chain order along the leaf clusters
could reduce. For power, a removed buffer saves only its own internal and
leakage power (2.9 mW for all buffers of the repairs), since its net's
switching moves to another driver. No change is made in this release.

The method has limits. A cell removed and created again under the same
name counts as a resize (the floorplan's swap to scan flops is one), and
cells that come and go within one stage are not seen. Resizes in a stage
that runs several repairs cannot be split by repair. A hold buffer counts
as a port chain if it lies anywhere in a buffer tree from an input port or
to an output port, so its count is not that of the padding in the stage
logs. A cell is charged with the switching power of the net it drives.

What was not run
----------------

The notes of the sign-off in doc/integration.rst (section What the
sign-off ran and what it did not) hold for this run: DRC on 85 of 425
windows, no LVS deck and no antenna rules in the kit, typical-only macro
timing, static power and IR drop, the equivalence with ``scan_en`` low
only, and no crosstalk analysis.
