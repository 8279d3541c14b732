# Blantyre-L1D

Blantyre-L1D (`l1d`) is the 32 KiB, four-way, write-back L1 data cache of one
application core of an ADAS processor. It takes one load or store of up to 256
bits a cycle with a 40-bit physical address, answers load hits and every store
in five cycles, and fills and writes back 64-byte lines over a 128-bit AXI4
master whose logic sleeps behind clock gates between misses. Policy, way
disable and event counters sit behind an APB4 slave on its own clock. The
block is one flat level on ASAP7 at 850 MHz, with eight SRAM macros.

## Targets and results

The design is **not signed off**. The first full pass took the frozen RTL
through the clock tree, global routing (no overflow) and seven iterations of
detailed routing, which left 1,234 violations, nearly all `Rect Only` on
M5, to a filled database and GDS (runs/route_first, the flow at commit
`1fceb57`, the scripts of the own checks at `5d729bb`). The sign-off's
logic checks ran on the final netlist, and its layout and timing checks on
the routed database (runs/signoff_first); every failing item stands in
`signoff/pending`. Each figure below names the commit and the run that
gave it.

![Routed l1d: M4 grey, M5 blue, M6 green, M7 orange, M9 straps purple; the data ways along the north edge, the tag strip between them, the line buffer in the south centre](runs/l1d_routed.png)

| Target | Specification | Measured | Commit and run |
| --- | --- | --- | --- |
| Core clock at SS, 0.63 V, 100 C, derated | 1.176 ns, WNS >= 0 | sign-off: WNS -82.4 ps, 91 of 20,418 endpoints, TNS -1.316 ns (open) | `1fceb57`, runs/signoff_first |
| Hold at SS and FF | >= 0 | sign-off: -29.4 ps at SS, -47.4 ps at FF, 338 endpoints (open) | `1fceb57`, runs/signoff_first |
| Hit throughput, 1:1 256-bit loads and stores | >= 27.0 GB/s | 27.18 GB/s | `8369721`, CI bench run test=workload |
| Load-hit latency, west pins to east pins | <= 5 cycles | 5 | `8369721`, CI bench run test=workload |
| Sustained miss rate, every victim dirty | >= 0.125 lines a cycle | 0.113 (open) | `8369721`, CI bench run test=miss |
| Starting utilization | 53% | 53.0% (core 241.164 x 160.650 um) | `1fceb57`, floorplan stage |
| SLVT share of cells | <= 32% | 2.6% (2,337 of 90,640 cells) | `1fceb57`, `make do-check-vt-share` on the final netlist |
| Skew and insertion delay at port registers | within the sign-off's window around the mean arrival | no valid routed figure: the check read the routed database without its parasitics (runs/route_first, section 8); at placement estimates the port registers were within 26 ps of the mean, skew 51.9 ps at SS | `ef2982c`, runs/route_first |
| Max transition, clock | 45 ps | sign-off (at its 70 ps data limit): 145 clock-tree pins over 70 ps at SS, leaf buffer inputs up to 204 ps; before routing 421 clock-tree pins were over 45 ps at placement estimates (open) | `1fceb57`, runs/signoff_first, runs/route_first |
| Max transition, data | 70 ps | sign-off: 2,419 pins over at SS, worst 299 ps; no repair on routed wires yet (open) | `1fceb57`, runs/signoff_first |
| Max fanout | 24 | met after placement repair | `1fceb57`, place stage |
| Clock trunk on M5 to M7 | >= 95% of every non-leaf clock net | 0 of 87 trunk nets; most keep 45 to 70% (open) | `1fceb57`, `make do-check-trunk` |
| Scan | 16 chains, each shifts | 16 of 16 chains shift through 9,521 scan flops in the final netlist | `1fceb57`, `make do-scan-shift-sim` |
| Static IR drop | <= 3% per rail | sign-off `ir` passes (static, supplies at the M9 pins) | `1fceb57`, runs/signoff_first |
| DRC and LVS | no class beyond a stock block's; clean | DRC: M5 to M7 width and bend rules, 596 markers, from the clock trunk's double-width rule; LVS: one short, VSS to `clknet_0_clk_regs` (open) | `1fceb57`, runs/signoff_first |
| Four-state simulation | no control output unknown after reset | 187 samples of 9 control outputs, none unknown | `5d729bb`, `make do-xprop-sim` |
| Standard cells | about 48,000 (estimate) | 64,922 after synthesis with `SB_ENTRIES` = 5 | `1fceb57`, sign-off `size`, runs/route_first |
| Mutants caught | 85% of 30, 70% of 20 | pass (five survivors, each answered in runs/bench_first) | `8369721`, CI sign-off `mutants` |
| RTL coverage | 90% lines and branches | pass | `8369721`, CI sign-off `coverage` |

The level is flat, so flat timing across a hierarchy does not apply: there is
one netlist and one set of parasitics, and the sign-off times them whole.

## RTL freeze

The RTL is frozen at commit `172d023` (the last change under `rtl/`, which
set `SB_ENTRIES` to 5). Its synthesis has 64,922 cells (sign-off `size`,
runs/route_first), 8,186 um2 of standard cells and 12,362 um2 of macros.
At the starting utilization of 53% this gives a core of 241.164 x 160.650 um
and, with the 1.08 um margin, a die of 243.324 x 162.810 um: 1.50 to 1,
wider than tall (floorplan stage of `ef2982c`). Later RTL changes need a
reason from a report, a review or a failing test, named in their commit.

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
hand-off views; `ECO=1` adds the timing ECO on the routed database, which
has not completed a run yet. `make signoff` rebuilds everything, runs the
sign-off command and the project's own checks (`make own-checks`: clock
trunk share, SLVT share, port-register skew and insertion delay, the scan
shift simulation through every chain, the four-state simulation, and the
floorplan checks), and `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`.
It takes hours and runs outside CI. The sign-off's own checks are not
repeated or wrapped by the project.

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
