# Blantyre-L1D

Blantyre-L1D (`l1d`) is the 32 KiB, four-way, write-back L1 data cache of one
application core of an ADAS processor. It takes one load or store of up to 256
bits a cycle with a 40-bit physical address, answers load hits and every store
in five cycles, and fills and writes back 64-byte lines over a 128-bit AXI4
master whose logic sleeps behind clock gates between misses. Policy, way
disable and event counters sit behind an APB4 slave on its own clock. The
block is one flat level on ASAP7 at 850 MHz, with eight SRAM macros.

## Targets and results

The design is **not signed off**: the sign-off reads `SIGNOFF FAIL`, with
20 checks passed and setup, hold, slew, clock slew, one routing marker and
the dirty-miss rate open (runs/signoff_full). The frozen RTL was rebuilt
from an empty build folder through synthesis, placement, the clock tree,
global routing (no overflow), detailed routing (one marker left after 20
iterations), an ECO of threshold-voltage swaps, fill, GDS and the hand-off
views, and then signed off with the project's own checks beside it. The
layout stages ran under `make signoff` in a clean clone of `fd62f40`. The
ECO, final stage, views and sign-off ran step by step in the same clone at
`c9da99d`, after two changes of the ECO script and the shift-mode
constraints (`f28c77f`) had come in (runs/signoff_full says how). One
uninterrupted `make signoff` at one commit is still open. Each figure
below names the commit and the run that gave it, and every miss stands in
`signoff/pending`.

![Routed l1d: M4 grey, M5 blue, M6 green, M7 orange, M9 straps purple; the data ways along the north edge, the tag strip between them, the line buffer in the south centre](runs/l1d_routed.png)

| Target | Specification | Measured | Commit and run |
| --- | --- | --- | --- |
| Core clock at SS, 0.63 V, 100 C, derated | 1.176 ns, WNS >= 0 | sign-off: WNS -38.1 ps, 46 of 20,386 endpoints, TNS -0.667 ns (open) | `c9da99d`, runs/signoff_full |
| Hold at SS, TT and FF | >= 0 | sign-off: met at SS; -4.5 ps at TT (4 endpoints), -10.4 ps at FF (120 endpoints), shift paths (open) | `c9da99d`, runs/signoff_full |
| Hit throughput, 1:1 256-bit loads and stores | >= 27.0 GB/s | 27.18 GB/s | `c9da99d`, sign-off `bench`, runs/signoff_full |
| Load-hit latency, west pins to east pins | <= 5 cycles | 5 | `c9da99d`, sign-off `bench` |
| Sustained miss rate, every victim dirty | >= 0.125 lines a cycle | 0.113 (open) | `c9da99d`, sign-off `goals` |
| Starting utilization | 53% | 53.0% (core 240.570 x 160.380 um) | `fd62f40`, floorplan stage, runs/signoff_full |
| SLVT share of cells | <= 32% | 2.7% (2,359 of 88,546 cells) | `c9da99d`, `make do-check-vt-share`, runs/signoff_full |
| Skew and insertion delay at port registers | within the sign-off's window around the mean arrival | sign-off `clocks`: 1,223 clk port registers within 27.1 ps of their mean at SS (at most 58.8), 83 pclk port registers within 2.9 ps, pass; own check: all clk registers 293.4 to 367.0 ps at SS (mean 327.2) | `c9da99d`, runs/signoff_full |
| Max transition, clock | 45 ps | sign-off (judged at TT): 96.5 ps at `u_core.data_row[498]/CLK`, 13 of 9,511 clock pins over (open); own check 99.6 ps at SS | `c9da99d`, runs/signoff_full |
| Max transition, data | 70 ps | sign-off: 2,473 pins over at SS, worst 268.6 ps; no buffering on the routed wires yet (open) | `c9da99d`, runs/signoff_full |
| Max fanout | 24 | sign-off: worst fanout 24, pass | `c9da99d`, runs/signoff_full |
| Clock trunk on M5 to M7 | >= 95% of every non-leaf clock net | 77 of 237 trunk nets; 92.1% of all trunk wire (open) | `c9da99d`, `make do-check-trunk`, runs/signoff_full |
| Scan | 16 chains, each shifts | 16 of 16 chains shift through 9,505 scan flops in the final netlist | `c9da99d`, `make do-scan-shift-sim` |
| Static IR drop | <= 3% per rail | sign-off `ir` passes (static, supplies at the M9 pins) | `c9da99d`, runs/signoff_full |
| DRC and LVS | no class beyond a stock block's; clean | DRC: no rule beyond a stock block's on the 85 of 425 windows the check drew; LVS: clean (metal traced to the cells' pins); routing: one M4 spacing marker (open) | `c9da99d`, runs/signoff_full |
| Power | | 62.9 mW (sign-off `power`) | `c9da99d`, runs/signoff_full |
| Four-state simulation | no control output unknown after reset | 187 samples of 9 control outputs, none unknown | `c9da99d`, `make do-xprop-sim` |
| Standard cells | about 48,000 (estimate) | 63,570 after synthesis with `SB_ENTRIES` = 5 | `fd62f40`, sign-off `size` |
| Mutants caught | 85% of 30, 70% of 20 | pass (five survivors, each answered in runs/bench_first) | `c9da99d`, sign-off `mutants` |
| RTL coverage | 90% lines and branches | pass | `c9da99d`, sign-off `coverage` |
| Netlist against RTL | equal | sign-off `rtl` and `equiv` pass; 7 of 30,669 compare points rest on random runs | `c9da99d`, runs/signoff_full, runs/rtl_names |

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
Later RTL changes need a reason from a report, a review or a failing test,
named in their commit.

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
every chain, the four-state simulation, and the floorplan checks), and
`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`. It takes about three
hours and runs outside CI. `make do-eco`, `do-final`, `do-views` and
`do-signoff` repeat one step on the databases as they stand. The sign-off's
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
