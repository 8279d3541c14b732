# Blantyre-L1D

Blantyre-L1D (`l1d`) is the 32 KiB, four-way, write-back L1 data cache of one
application core of an ADAS processor. It takes one load or store of up to 256
bits a cycle with a 40-bit physical address, answers load hits and every store
in five cycles, and fills and writes back 64-byte lines over a 128-bit AXI4
master whose logic sleeps behind clock gates between misses. Policy, way
disable and event counters sit behind an APB4 slave on its own clock. The
block is one flat level on ASAP7 at 850 MHz, with eight SRAM macros.

![Placed l1d: four data ways along the north edge, the tag strip between the pairs, the line buffer in the south centre](runs/l1d_placed.png)

## Targets and results

The design is **not signed off**. It is placed and meets setup at the slow
corner to within a picosecond before the clock tree; the tree, routing, GDS
and the full sign-off run have not been run on it yet. Each figure names the
commit and the run that gave it.

| Target | Specification | Measured | Commit and run |
| --- | --- | --- | --- |
| Core clock at SS, 0.63 V, 100 C, derated | 1.176 ns, WNS >= 0 | WNS -0.96 ps, TNS -1.6 ps, 2 endpoints (placed, ideal clocks) | `534038b`, runs/place_second |
| Hold at SS and FF | >= 0 | -7.4 ps at SS with ideal clocks; FF not run | `534038b`, runs/place_second |
| Hit throughput, 1:1 256-bit loads and stores | >= 27.0 GB/s | 27.18 GB/s | `831060b`, bench run test=workload |
| Load-hit latency, west pins to east pins | <= 5 cycles | 5 | `831060b`, bench run test=workload |
| Sustained miss rate, every victim dirty | >= 0.125 lines a cycle | 0.113 (open) | `831060b`, bench run test=miss |
| Starting utilization | 53% | 53.0% (core 241.164 x 160.650 um) | `534038b`, runs/place_second |
| SLVT share of cells | <= 32% | 2.0% (1,675 of 84,595 placed cells) | `534038b`, runs/place_second |
| Max transition, data and clock | 70 ps, 45 ps | data: two pins at 78.6 ps after placement; clock: no tree yet | `534038b`, runs/place_second |
| Max fanout | 24 | met after placement repair | `534038b`, runs/place_second |
| Clock trunk on M5 to M7 | >= 95% of every non-leaf clock net | no tree yet | |
| Static IR drop | <= 3% per rail | not run | |
| Standard cells | about 48,000 (estimate) | 64,930 after synthesis with `SB_ENTRIES` = 5 | `172d023`, runs/place_second |
| Mutants caught | 85% of 30, 70% of 20 | 28 of 30, 17 of 20 (the three control survivors change no output) | `d13f117`, runs/bench_first |
| RTL coverage | 90% lines and branches | 99.8% lines, 98.6% branches | `831060b`, runs/bench_first |

Open items are listed with their figures in `signoff/pending`. The level is
flat, so flat timing across a hierarchy does not apply.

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
hand-off views, and `make signoff` rebuilds everything and runs the sign-off
command and the project's own checks (`make own-checks`). These later stages
have been run only on the first placement's netlist, where global routing
ended with an overflow of 4, so no routed database, GDS or full sign-off
report exists yet.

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
