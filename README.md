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

The design is **not signed off**: the placed design misses the clock by a wide
margin and the later stages have not run. Each figure names the commit and the
run that gave it.

| Target | Specification | Measured | Commit and run |
| --- | --- | --- | --- |
| Core clock at SS, 0.63 V, 100 C, derated | 1.176 ns, WNS >= 0 | WNS -662.1 ps, TNS -1,858 ns (placed, no timing repair) | `cff4a51`, runs/place_first |
| Hold at SS and FF | >= 0 | -3.6 ps at SS with ideal clocks; FF not run | `cff4a51`, runs/place_first |
| Hit throughput, 1:1 256-bit loads and stores | >= 27.0 GB/s | 27.18 GB/s | `cff4a51`, bench run test=workload |
| Load-hit latency, west pins to east pins | <= 5 cycles | 5 | `cff4a51`, bench run test=workload |
| Sustained miss rate, every victim dirty | >= 0.125 lines a cycle | 0.101 | `c51a951`, bench run test=miss |
| Starting utilization | 53% | 53.0% (core 242.568 x 161.730 um) | `cff4a51`, runs/place_first |
| SLVT share of cells | <= 32% | 1.5% | `cff4a51`, runs/place_first |
| Max transition, data and clock | 70 ps, 45 ps | data: one pin at 76 ps after placement; clock: no tree yet | `cff4a51`, runs/place_first |
| Clock trunk on M5 to M7 | >= 95% of every non-leaf clock net | no tree yet | |
| Static IR drop | <= 3% per rail | not run | |
| Standard cells | about 48,000 (estimate) | 67,979 after synthesis | `cff4a51`, runs/place_first |
| Mutants caught | 85% of 30, 70% of 20 | 27 of 30, 19 of 20 | `9b1b76a`, runs/bench_first |
| RTL coverage | 90% lines and branches | 99.8% lines, 98.6% branches | `9b1b76a`, runs/bench_first |

Open items are listed with their figures in `signoff/pending`. The level is
flat, so flat timing across a hierarchy does not apply.

## Tools

The sign-off is the machine's `signoff` command (version 1.6d), which this
project requires: only its `SIGNOFF PASS` counts as signed off. The flow uses
Yosys with its built-in `read_slang`, OpenROAD and OpenSTA, KLayout, Verilator,
Icarus Verilog and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`. `make model` needs `rumur` from Debian's packages. Python 3 runs
the reference model and the own checks; CI installs pytest.

## Testing

The test command is

    make ci

which `.ci/run` calls after installing what it needs. It runs the sign-off's
`lock`, `design`, `bench` and `mutants` checks, the reference model's pytest
suite, the flow through global placement with its constraint, macro and supply
checks, the early sign-off on the placed database, and the floorplan and scan
check. `make model` runs the Murphi models (outside CI), and `make place`
takes the flow through detailed placement.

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
