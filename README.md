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

The design is **not signed off**. The first full pass took the frozen RTL
through the clock tree and global routing with no overflow (commit
`ef2982c`, run record runs/route_first); detailed routing was still
converging when this was written (1,392 violations after its sixth
iteration, nearly all `Rect Only` on M5), so no routed database, GDS or
complete sign-off report exists yet. The sign-off's logic checks ran on the
final netlist (the tree's, which routing does not change): size, structure,
equivalence, crossings and gate-level simulation pass (the last after a race
in the bench's AXI fabric was fixed); `rtl` fails and is open in
`signoff/pending`. Each figure below names the commit and the run that gave
it.

| Target | Specification | Measured | Commit and run |
| --- | --- | --- | --- |
| Core clock at SS, 0.63 V, 100 C, derated | 1.176 ns, WNS >= 0 | after the tree and its repair: WNS -2.7 ps, one endpoint (placement estimates); at global route WNS -60.8 ps, TNS -958 ps; not yet extracted | `ef2982c`, runs/route_first |
| Hold at SS and FF | >= 0 | +6.1 ps after the tree's hold repair (placement estimates); -23.2 ps at global route | `ef2982c`, runs/route_first |
| Hit throughput, 1:1 256-bit loads and stores | >= 27.0 GB/s | 27.18 GB/s | `89da5bb`, CI bench run test=workload |
| Load-hit latency, west pins to east pins | <= 5 cycles | 5 | `89da5bb`, CI bench run test=workload |
| Sustained miss rate, every victim dirty | >= 0.125 lines a cycle | 0.113 (open) | `89da5bb`, CI bench run test=miss |
| Starting utilization | 53% | 53.0% (core 241.164 x 160.650 um) | `ef2982c`, floorplan stage, runs/route_first |
| SLVT share of cells | <= 32% | 2.6% (2,337 of 90,640 cells after hold repair) | `ef2982c`, `scripts/check_vt_share.py` on the tree database |
| Max transition, clock | 45 ps | register clock pins 40.7 ps at most; 421 clock-tree pins over 45 ps and 100 over 70 ps (worst 96.3 ps at a leaf buffer's input), placement estimates (open) | `ef2982c`, runs/route_first |
| Max transition, data | 70 ps | none over 70 ps after the tree stage's `repair_design` (placement estimates); 15 pins, worst 82.6 ps, after placement | `ef2982c`, clock-tree and place stage reports |
| Skew and insertion delay at port registers | within the sign-off's window around the mean arrival | all clk registers 308.4 to 360.3 ps at SS (mean 335.1, skew 51.9 ps), 192.7 to 229.4 ps at FF; port registers within 26 ps of the mean at SS; register clock pins 40.7 ps at most (placement estimates) | `ef2982c`, `scripts/check_port_skew.tcl` on the tree database |
| Max fanout | 24 | met after placement repair | `ef2982c`, place stage |
| Clock trunk on M5 to M7 | >= 95% of every non-leaf clock net | not measured: needs the routed database | |
| Static IR drop | <= 3% per rail | not run: needs the routed database | |
| Standard cells | about 48,000 (estimate) | 64,922 after synthesis with `SB_ENTRIES` = 5 | `ef2982c`, sign-off `size`, runs/route_first |
| Mutants caught | 85% of 30, 70% of 20 | pass (five survivors, each answered in runs/bench_first) | `89da5bb`, CI sign-off `mutants` |
| RTL coverage | 90% lines and branches | pass | `89da5bb`, CI sign-off `coverage` |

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
