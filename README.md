# Blantyre-L1D

Blantyre-L1D (`l1d`) is the 32 KiB, four-way, write-back L1 data cache of one
application core of an ADAS processor. It takes one load or store of up to 256
bits a cycle with a 40-bit physical address, answers load hits and every store
in five cycles, and fills and writes back 64-byte lines over a 128-bit AXI4
master whose logic sleeps behind clock gates between misses. Policy, way
disable and event counters sit behind an APB4 slave on its own clock. The
block is one flat level on ASAP7 at 850 MHz, with eight SRAM macros.

## Targets and results

The design is **not signed off**. The latest full run is one
uninterrupted `make signoff SIGNOFF_ARGS=--record` from a fresh clone of
`51a1fea` with an empty build folder (runs/signoff_reroute, 04:08 to 07:06
on 15 cores). It gives `SIGNOFF OPEN` with 27 checks passed: every check
passes but the goal on the sustained miss rate with every victim dirty,
0.113 against 0.125 lines a cycle, which stands under its pending row.
Setup (+1.7 ps at SS) and hold pass at every corner, as do data and clock
slew, routing (0 markers), DRC, LVS, IR drop, power and the port-register
skew. Of the own checks only the clock trunk share fails (118 of 247
non-leaf nets at 95% on M5 to M7; about 0.3 um of M2 to M4 at each pin's
via stack). Release 1.0 is the earlier commit `fa750af` with its release
run (runs/signoff_release, `SIGNOFF FAIL` on setup and slew). Each figure
below names the commit and the run that gave it. The head of the
repository also carries a change of the refill and eviction path (see RTL
freeze), which raises the dirty-miss rate to 0.145 in the sign-off's bench
and removes its pending row, but has not yet been through a full run: the
one started at `fc4408c` was stopped in its ECO route, after its first
detailed route had left 23 markers among the west request pins
(runs/signoff_miss_path).

![Routed l1d: the four data ways along the north edge with the tags centred between ways 1 and 2, the line buffer in the south centre, clock trunks in red over the cells](runs/l1d_routed.png)

| Target | Specification | Measured | Commit and run |
| --- | --- | --- | --- |
| Core clock at SS, 0.63 V, 100 C, derated | 1.176 ns, WNS >= 0 | sign-off: +1.7 ps at SS (`u_core.u_lookup.tag_equal[1]` to `s4_row[46]`), +151.8 ps at TT, +227.5 ps at FF | `51a1fea`, runs/signoff_reroute |
| Hold at SS, TT and FF | >= 0 | +30.3 ps at SS, +18.6 ps at TT, +11.2 ps at FF | `51a1fea`, runs/signoff_reroute |
| Hit throughput, 1:1 256-bit loads and stores | >= 27.0 GB/s | 27.18 GB/s | `51a1fea`, runs/signoff_reroute, sign-off `bench` |
| Load-hit latency, west pins to east pins | <= 5 cycles | 5 | `51a1fea`, runs/signoff_reroute, sign-off `bench` |
| Sustained miss rate, every victim dirty | >= 0.125 lines a cycle | 0.113 in the full run (open, pending row); 0.145 with the miss-path change, not yet in a full run | `51a1fea`, runs/signoff_reroute, sign-off `goals`; `1a23987`, CI (`signoff run --only lock,design,bench,mutants,coverage`) |
| Outline, fixed at RTL freeze | die 242.730 x 162.540 um (39,400 to 39,460 um2) | 39,453.3 um2, core 240.570 x 160.380 um, 53.0% at the start | `51a1fea`, runs/signoff_reroute, sign-off `goals` and `size` |
| SLVT share of cells | <= 32% | 3.1% of 95,344 cells | `51a1fea`, runs/signoff_reroute, `make do-check-vt-share` |
| Skew and insertion delay at port registers | within the sign-off's window around the mean arrival | sign-off `clocks`: 1,223 clk port registers within 24.3 ps (window 58.8 ps) around their mean of 302.0 ps at SS, 83 pclk port registers within 37.4 ps (window 500 ps), pass; own check: 0 failures | `51a1fea`, runs/signoff_reroute |
| Max transition, clock | 45 ps | 33.5 ps at TT, 0 of 9,511 clock pins over | `51a1fea`, runs/signoff_reroute |
| Max transition, data | 70 ps | sign-off: 0 pins over at SS, TT and FF; worst 69.8 ps at SS | `51a1fea`, runs/signoff_reroute |
| Max fanout | 24 | pass, worst 24 | `51a1fea`, runs/signoff_reroute |
| Clock trunk on M5 to M7 | >= 95% of every non-leaf clock net | 118 of 247 trunk nets; 94.7% of 6,264 um of trunk wire (open, pending row) | `51a1fea`, runs/signoff_reroute, `make do-check-trunk` |
| Scan | 16 chains, each shifts | 16 of 16 chains shift through 9,505 scan flops in the final netlist | `51a1fea`, runs/signoff_reroute, `make do-scan-shift-sim` |
| Static IR drop | <= 3% per rail | 1.58% on VSS, 1.04% on VDD (static, supplies at the M9 pins) | `51a1fea`, runs/signoff_reroute, sign-off `ir` |
| DRC and LVS | no class beyond a stock block's; clean | sign-off `drc` and `lvs` pass: no rule beyond a stock block's on the 85 of 425 windows the check drew; metal traced to the cells' pins; `routing`: 0 markers | `51a1fea`, runs/signoff_reroute |
| Power | | 63.5 mW at TT on the workload run (sign-off `power`; see doc/integration.rst for its macro group) | `51a1fea`, runs/signoff_reroute |
| Four-state simulation | no control output unknown after reset | 187 samples of 9 control outputs, none unknown | `51a1fea`, runs/signoff_reroute, `make do-xprop-sim` |
| Liberty views | arcs equal to the block's own timing | 8 of 8 arcs within 2 ps at SS, TT and FF | `51a1fea`, runs/signoff_reroute, `make do-check-liberty` |
| Standard cells | about 48,000 (planned); 63,570 at RTL freeze | 63,412 after synthesis (sign-off `size`), 95,344 in the final netlist | `51a1fea`, runs/signoff_reroute, sign-off `size` |
| Mutants caught | 85% of 30, 70% of 20 | pass, 28 of 30 and 17 of 20 (five survivors, each answered in runs/bench_first) | `51a1fea`, runs/signoff_reroute, sign-off `mutants` |
| RTL coverage | 90% lines and branches | pass, 99.8% and 98.6% | `51a1fea`, runs/signoff_reroute, sign-off `coverage` |
| Netlist against RTL | equal | sign-off `rtl` and `equiv` pass | `51a1fea`, runs/signoff_reroute |

## Release 1.0

Release 1.0 is commit `fa750af`, taken through its release run
(runs/signoff_release). It contains the RTL (frozen at `172d023`, with the
input-path changes `e3450c2` and `e06ec1b`), the testbench, reference and
Murphi models, the constraints of modes `func` and `shift`, the flow from
synthesis to the hand-off views, the sign-off configuration with the
specification's locked limits, and the integration notes. `make views`
builds the hand-off views from a clean checkout: GDS with fill, the final
netlist with and without supply pins, the LEF abstract, Liberty models at
SS, TT and FF with their derates, SPEF per corner, the SDC of each mode and
the trunk-share list (doc/integration.rst). None of them is committed.

The block is not signed off in this release. Open, each with its figure
and cause: setup at SS (-8.5 ps, one path), data slew at SS (6 pins up to
76.0 ps), the dirty-miss rate (0.113 against 0.125), and the clock trunk
share (118 of 247 nets). The first two are closed after the release by
the last ECO stage (`f6fb006`, `dd2b9ad`), which the run at `51a1fea`
took through a full `make signoff` (runs/signoff_reroute). The dirty-miss
rate is met at the head by the change of the refill and eviction path
(0.145 in the sign-off's bench), which has not yet been through a full
run. The trunk share stays open, with its row in `signoff/pending`.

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
report, a review or a failing test, named in their commit. Two have been
made since. `e3450c2` loads the request word under the registered ready
alone, because `req_valid` drove the enables of the whole word and was the
worst setup path of runs/signoff_clean. `e06ec1b` does the same for the R
beat registers (only their valid bits follow `axi_rvalid`) and forms the
ready decision for no request, a store and a load ahead, with the request
pins selecting last, because `axi_rvalid` and `req_addr` into these flops
were the failing setup paths of runs/signoff_turned. Synthesis now gives
63,420 cells and 8,082 um2 (53.0% of the fixed core). The core should hold
`req_*` steady while `req_valid` is low, and the interconnect the R channel
while `axi_rvalid` is low, since these flops follow the pins in idle cycles
(doc/integration.rst).

A third change, after the run at `51a1fea`, reworks the refill and
eviction path because the bench's dirty-miss rate (0.113) failed its
goal of 0.125 (`1e63a1b`, `0efe50d`, merged at `1a23987`). Eviction beats
now go from the staging register straight to W while W has room, so the
line buffer's write port carries only R beats. The eviction engine checks
the next victim while it sends the one before, and the fill engine pauses
for four cycles after a fill when a refused request waits and half the
miss entries are free. Lines of one set are filled in the order they
missed. The last point also fixes a fault of the earlier RTL: the bench's
N6 check in `+test=miss` fails at seeds 2, 8 and 12 of 16 on the RTL of
release 1.0 and of the run at `51a1fea` (a later miss of a set whose data
came first was answered ahead of a miss waiting for a way), while the
sign-off runs seed 1 only, where it passes. With the change every test
passes at seeds 1 to 16 and the rate is 0.145. Synthesis gives 65,839
cells (20,449 um2, 53.6% of the fixed core), and at placement setup WNS is
-3.2 ps against -5.4 ps for the earlier RTL. This RTL has not yet been
through a full `make signoff`.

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
takes the flow through detailed placement. `make cts`, `make grt`,
`make route`, `make final` and `make views` continue to the clock tree,
global routing, detailed routing, GDS and the hand-off views. Global
routing runs twice: slew, setup and hold are repaired on the parasitics of
the first routes, read back from SPEF, and the block is routed again. Each
tree's insertion delay is reported on both routes
(`build/flow/reports/5_*_clock_trees.txt`). Between routing and the final
stage, the timing ECO swaps cells between LVT and SLVT where setup fails on
the extracted wires, which needs no new routing (`ECO=0` leaves it out);
the sizing and buffering stage follows by default (`ECO_REPAIR=0` leaves
it out): slew, setup and hold repair on the extracted wires, then a new
detailed route of every signal net from updated guides, since routing only
the changed nets over the old wires did not converge. A last swap stage
(`5_5_eco_final`, from `flow/eco.tcl` again) then swaps cells to SLVT on
the new routes for setup, and swaps the drivers of nets whose loads see
over 70 ps. A driver that is SLVT already is resized instead, to the
smallest stronger cell of its family that keeps its loads under 56 ps on
its present wire, and only the nets of the resized cells are routed again
(`flow/eco_reroute.tcl`). `make picture-final` draws the
layout picture from the final database. `make signoff` rebuilds
everything, then runs the sign-off command and, beside it, the project's
own checks (`make own-checks`: clock trunk share, SLVT share,
port-register skew and insertion delay, the scan shift simulation through
every chain, the four-state simulation, the Liberty views against the
block's own timing at each corner, and the floorplan checks), and
`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`. It took 2 hours
54 minutes on this machine's 15 cores (runs/signoff_clean) and 1 hour 57
minutes at `b0a18b6` (runs/signoff_turned), and 2 hours 25 minutes at
`f0e4934` with the new route of every net in the ECO stage
(runs/signoff_eco_route), and 2 hours 15 minutes for the release run at
`fa750af` (runs/signoff_release), and 2 hours 58 minutes at `51a1fea`
with the last ECO stage, while another full run shared the machine
(runs/signoff_reroute); it runs outside CI. `make macro-paths` reports
the setup and hold slack at the macro pins by class and the macro clock
arrival on the final database. `make do-eco`, `do-final`, `do-views` and `do-signoff` repeat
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
