# Blantyre-L1D

Blantyre-L1D (`l1d`) is the 32 KiB, four-way, write-back L1 data cache of one
application core of an ADAS processor. It takes one load or store of up to 256
bits a cycle with a 40-bit physical address, answers load hits and every store
in five cycles, and fills and writes back 64-byte lines over a 128-bit AXI4
master whose logic sleeps behind clock gates between misses. Policy, way
disable and event counters sit behind an APB4 slave on its own clock. The
block is one flat level on ASAP7 at 850 MHz, with eight SRAM macros.

## Targets and results

The design is **not signed off**: the sign-off reads `SIGNOFF OPEN`, with
22 checks passed and setup, hold, data slew, one clock pin's slew, one
routing marker and the dirty-miss rate open, each under a row of
`signoff/pending` (runs/signoff_clean). That run is one uninterrupted
`make signoff SIGNOFF_ARGS=--record` at `f74f4dc` in a fresh clone with an
empty build folder: synthesis, placement, scan, the clock tree, global
routing (no overflow), detailed routing (one marker left after 20
iterations), an ECO of threshold-voltage swaps, fill, GDS, the hand-off
views, the sign-off command and the project's own checks beside it. The
clone lay outside the project's workspace, so its `lock` item compared
nothing; run in the workspace at the same commit, `lock` passed. Setup,
slew and part of hold trace back to nets that the global router sends
around the busy rows under the data macros (runs/route_detours). Each
figure below names the commit and the run that gave it.

![Routed l1d: M4 grey, M5 blue, M6 green, M7 orange, M9 straps purple; the data ways along the north edge, the tag strip between them, the line buffer in the south centre](runs/l1d_routed.png)

| Target | Specification | Measured | Commit and run |
| --- | --- | --- | --- |
| Core clock at SS, 0.63 V, 100 C, derated | 1.176 ns, WNS >= 0 | sign-off: WNS -30.1 ps, 58 of 20,386 endpoints, TNS -0.765 ns (open) | `f74f4dc`, runs/signoff_clean |
| Hold at SS, TT and FF | >= 0 | sign-off: -14.3 ps at SS (64 endpoints), -27.9 ps at TT (423), -33.4 ps at FF (865) (open) | `f74f4dc`, runs/signoff_clean |
| Hit throughput, 1:1 256-bit loads and stores | >= 27.0 GB/s | 27.18 GB/s | `f74f4dc`, sign-off `bench`, runs/signoff_clean |
| Load-hit latency, west pins to east pins | <= 5 cycles | 5 | `f74f4dc`, sign-off `bench` |
| Sustained miss rate, every victim dirty | >= 0.125 lines a cycle | 0.113 (open) | `f74f4dc`, sign-off `goals` |
| Starting utilization | 53% | 53.0% (core 240.570 x 160.380 um) | `f74f4dc`, floorplan stage, runs/signoff_clean |
| SLVT share of cells | <= 32% | 2.4% (2,163 of 88,518 cells) | `f74f4dc`, `make do-check-vt-share`, runs/signoff_clean |
| Skew and insertion delay at port registers | within the sign-off's window around the mean arrival | sign-off `clocks`: 1,223 clk port registers within 44.0 ps of their mean at SS (at most 58.8), 83 pclk port registers within 3.3 ps, pass; own check: clk registers 292.8 to 383.5 ps at SS (mean 343.1), clock pins up to 56.5 ps (fails on slew) | `f74f4dc`, runs/signoff_clean |
| Max transition, clock | 45 ps | sign-off (judged at TT): 49.9 ps at `u_core.data_row[360]/CLK`, 1 of 9,511 clock pins over (open): a leaf net of 115.7 um across data way 2; own check 56.5 ps at SS | `f74f4dc`, runs/signoff_clean |
| Max transition, data | 70 ps | sign-off: 2,557 pins over at SS, worst 284.9 ps; no buffering on the routed wires (open) | `f74f4dc`, runs/signoff_clean |
| Max fanout | 24 | sign-off: worst fanout 24 (place34610/Y), pass | `f74f4dc`, runs/signoff_clean |
| Clock trunk on M5 to M7 | >= 95% of every non-leaf clock net | 89 of 237 trunk nets; 93.3% of all trunk wire (open) | `f74f4dc`, `make do-check-trunk`, runs/signoff_clean |
| Scan | 16 chains, each shifts | 16 of 16 chains shift through 9,505 scan flops in the final netlist | `f74f4dc`, `make do-scan-shift-sim`, runs/signoff_clean |
| Static IR drop | <= 3% per rail | sign-off `ir` passes (static, supplies at the M9 pins) | `f74f4dc`, runs/signoff_clean |
| DRC and LVS | no class beyond a stock block's; clean | sign-off `drc` and `lvs` pass: no rule beyond a stock block's on the 85 of 425 windows the check drew; metal traced to the cells' pins; `routing`: one M4 spacing marker (open) | `f74f4dc`, runs/signoff_clean |
| Power | | 62.9 mW (sign-off `power`) | `f74f4dc`, runs/signoff_clean |
| Four-state simulation | no control output unknown after reset | 187 samples of 9 control outputs, none unknown | `f74f4dc`, `make do-xprop-sim`, runs/signoff_clean |
| Standard cells | about 48,000 (estimate) | 63,570 after synthesis with `SB_ENTRIES` = 5 | `f74f4dc`, sign-off `size` |
| Mutants caught | 85% of 30, 70% of 20 | pass (five survivors, each answered in runs/bench_first) | `f74f4dc`, sign-off `mutants` |
| RTL coverage | 90% lines and branches | pass | `f74f4dc`, sign-off `coverage` |
| Netlist against RTL | equal | sign-off `rtl` and `equiv` pass; 7 of 30,669 compare points rest on random runs | `f74f4dc`, runs/signoff_clean, runs/rtl_names |

The level is flat, so flat timing across a hierarchy does not apply: there is
one netlist and one set of parasitics, and the sign-off times them whole.

## RTL freeze

The RTL is frozen at commit `172d023` (the last change under `rtl/`, which
set `SB_ENTRIES` to 5). Its synthesis with the flow of `fd62f40`, which
maps register arrays to flops first (runs/rtl_names), has 63,570 cells
(sign-off `size`), 8,086 um2 of standard cells and 12,362 um2 of macros.
At the starting utilization of 53% this gives a core of 240.570 x 160.380 um
and, with the 1.08 um margin, a die of 242.730 x 162.540 um: 1.50 to 1,
wider than tall (floorplan stage, runs/signoff_full). The first synthesis
of the same RTL had 64,922 cells and gave a core of 241.164 x 160.650 um.
The outline is fixed from here on (`CORE_SIZE` in flow/config.mk), and the
sign-off holds the die area to it. Later RTL changes need a reason from a
report, a review or a failing test, named in their commit. One has been
made since: `e3450c2` loads the request word under the registered ready
alone, because `req_valid` drove the enables of the whole word and was the
worst setup path of runs/signoff_clean. It gives 63,451 cells and 8,080 um2
(53.0% of the fixed core). The core should hold `req_*` steady while
`req_valid` is low, since the request flops now follow them in idle cycles
(doc/integration.rst).

## Tools

The sign-off is the machine's `signoff` command (version 1.6d), which this
project requires: only its `SIGNOFF PASS` counts as signed off. The flow uses
Yosys with its built-in `read_slang`, OpenROAD and OpenSTA, KLayout, Verilator,
Icarus Verilog and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`. `make model` installs `rumur` from Debian's packages when it is missing. Python 3 runs
the reference model and the own checks; CI installs pytest.

## Testing

The test command is

    make ci

which `.ci/run` calls after installing what it needs. It runs the sign-off's
`lock`, `design`, `bench`, `mutants` and `coverage` checks, the reference model's pytest
suite, the flow through global placement with its constraint, macro and supply
checks, the early sign-off on the placed database, and the floorplan and scan
check. `make model` runs the Murphi models (outside CI), and `make place`
takes the flow through detailed placement. `make cts`, `make route`,
`make final` and `make views` continue to the clock tree, routing, GDS and the
hand-off views. Between routing and the final stage, the timing ECO swaps
cells between LVT and SLVT where setup fails on the extracted wires, which
needs no new routing (`ECO=0` leaves it out). `make signoff` rebuilds
everything, then runs the sign-off command and, beside it, the project's
own checks (`make own-checks`: clock trunk share, SLVT share,
port-register skew and insertion delay, the scan shift simulation through
every chain, the four-state simulation, the Liberty views against the
block's own timing at each corner, and the floorplan checks), and
`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`. It took 2 hours
54 minutes on this machine's 15 cores (runs/signoff_clean) and runs
outside CI. `make do-eco`, `do-final`, `do-views` and `do-signoff` repeat
one step on the databases as they stand. The views are listed in
doc/integration.rst. `make do-views VIEW_INPUT=build/flow/results/3_place.odb
VIEWS_DIR=build/flow/views_place` writes them from the placement instead, to
try the scripts without a routed database, and `make check-liberty-underated`
shows that the Liberty check refuses a model without the derates.
`scripts/route_detours.py`
(under `openroad -python`) measures how far the global routes of a
database run beyond their nets' half perimeters, and where. The sign-off's
own checks are not repeated or wrapped by the project.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file, macros and clock gates behind wrappers |
| `tb/` | the self-checking testbench and the behavioural models of the three macros |
| `model/` | the Python reference model and the Murphi models |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | synthesis, floorplan, grid, scan and placement stages, OpenDB scripts |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, the specification's locked limits, open items |
| `doc/` | specification, interface, integration notes, review table, protocol models |
| `runs/` | run table and run records |
| `tests/` | pytest suites, `cases/` for inputs the project writes |
