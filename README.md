# Blantyre-L1D

Blantyre-L1D (`l1d`) is the 32 KiB, four-way, write-back L1 data cache of one
application core of an ADAS processor. It takes one load or store of up to 256
bits a cycle with a 40-bit physical address, answers load hits and every store
in five cycles, and fills and writes back 64-byte lines over a 128-bit AXI4
master whose logic sleeps behind clock gates between misses. Policy, way
disable and event counters sit behind an APB4 slave on its own clock. The
block is one flat level on ASAP7 at 850 MHz, with eight SRAM macros.

## Targets and results

The head's flow was taken through one uninterrupted `make signoff
SIGNOFF_ARGS=--record` from a fresh clone of `83e6b5f` (RTL and flow of
`fa4cdaf`) with an empty build folder, 12:26 to 18:36 on 15 cores. It
gives `SIGNOFF PASS`: 28 checks pass, among them setup (+3.4 ps at SS),
hold (+9.0 ps at FF), data and clock transition, routing (0 markers), DRC,
LVS, IR drop and the goals (runs/signoff_eco_retry). Its last ECO stage
found two pins without an access point and routed their nets again by
itself, where the run of runs/signoff_group6 had to be taken on twice;
every stage report and the sign-off's figures equal that run's. The design
is still **not signed off** as a whole, because one of the specification's
targets that the command does not measure fails: the clock trunk share,
by the own check `make do-check-trunk` (229 of 245 non-leaf clock nets at
95% on M5 to M7). It stands under a pending row. Every other own check
passes. One weakness is open beside it: the trunk has no double-spacing
rule in this flow, and no crosstalk analysis with timing windows was run.
With the clock nets' coupling capacitance counted at 0.5 on early and 1.5
on late paths, setup at SS would miss by 14.6 ps and hold at FF by
10.2 ps (runs/clock_coupling). A run with the rule restored (`fbf78cb`)
lost 11.8 ps of setup on the global routes and was stopped in its ECO
repair stage (runs/signoff_trunk_spacing). The layout picture is the
head run's. Release 1.0 is the earlier commit `fa750af` with
its release run (runs/signoff_release, `SIGNOFF FAIL` on setup and slew).
Each figure below names the commit and the run that gave it.

![Routed l1d: the four data ways along the north edge with the tags centred between ways 1 and 2, the line buffer in the south centre, clock trunks in red over the cells](runs/l1d_routed.png)

| Target | Specification | Measured | Commit and run |
| --- | --- | --- | --- |
| Core clock at SS, 0.63 V, 100 C, derated | 1.176 ns, WNS >= 0 | sign-off: +3.4 ps at SS (`u_core.query_set[10]` to `u_core.u_lookup.line_dirty[25][2]`), +164.6 ps at TT, +236.5 ps at FF | `83e6b5f`, runs/signoff_eco_retry |
| Hold at SS, TT and FF | >= 0 | +24.8 ps at SS, +14.2 ps at TT, +9.0 ps at FF | `83e6b5f`, runs/signoff_eco_retry |
| Hit throughput, 1:1 256-bit loads and stores | >= 27.0 GB/s | 27.18 GB/s | `83e6b5f`, runs/signoff_eco_retry, sign-off `bench` |
| Load-hit latency, west pins to east pins | <= 5 cycles | 5 | `83e6b5f`, runs/signoff_eco_retry, sign-off `bench` |
| Sustained miss rate, every victim dirty | >= 0.125 lines a cycle | 0.145 | `83e6b5f`, runs/signoff_eco_retry, sign-off `goals` |
| Outline, fixed at RTL freeze | die 242.730 x 162.540 um (39,400 to 39,460 um2) | 39,453 um2, core 240.570 x 160.380 um, 53.6% at the start | `83e6b5f`, runs/signoff_eco_retry, sign-off `goals` and `size` |
| SLVT share of cells | <= 32% | 3.5% of 99,103 cells | `83e6b5f`, runs/signoff_eco_retry, `make do-check-vt-share` |
| Skew and insertion delay at port registers | within the sign-off's window around the mean arrival | sign-off `clocks` pass (port register spread 33.7 ps of 58.8 ps at SS); own check: 0 failures | `83e6b5f`, runs/signoff_eco_retry |
| Max transition, clock | 45 ps | 39.2 ps at TT (sign-off); own check: no register clock pin over 45 ps | `83e6b5f`, runs/signoff_eco_retry |
| Max transition, data | 70 ps | 0 pins over at SS, TT and FF; worst 68.3 ps at SS (`u_core.u_sleep_ctrl.idle_cycles[3]` SE) | `83e6b5f`, runs/signoff_eco_retry |
| Max fanout | 24 | pass | `83e6b5f`, runs/signoff_eco_retry |
| Clock trunk on M5 to M7 | >= 95% of every non-leaf clock net | **fail**: 229 of 245 trunk nets; 98.5% of 6,161 um of trunk wire (open, pending row; runs/trunk_share). 226 of 245 after the detailed route with the double-spacing rule (runs/signoff_trunk_spacing, stopped) | `83e6b5f`, runs/signoff_eco_retry, `make do-check-trunk` |
| Scan | 16 chains, each shifts | 16 of 16 chains shift through 9,648 scan flops in the final netlist | `83e6b5f`, runs/signoff_eco_retry, `make do-scan-shift-sim` |
| Static IR drop | <= 3% per rail | 1.50% on VSS, 0.98% on VDD (static, supplies at the M9 pins) | `83e6b5f`, runs/signoff_eco_retry, sign-off `ir` |
| DRC and LVS | no class beyond a stock block's; clean | sign-off `drc` and `lvs` pass: no rule beyond a stock block's on the 85 of 425 windows the check drew; metal traced to the cells' pins; `routing`: 0 markers | `83e6b5f`, runs/signoff_eco_retry |
| Power | | 63.1 mW at TT on the workload run (sign-off `power`; see doc/integration.rst for its macro group) | `83e6b5f`, runs/signoff_eco_retry |
| Four-state simulation | no control output unknown after reset | 187 samples of 9 control outputs, none unknown | `83e6b5f`, runs/signoff_eco_retry, `make do-xprop-sim` |
| Liberty views | arcs equal to the block's own timing | 8 of 8 arcs at SS, TT and FF | `83e6b5f`, runs/signoff_eco_retry, `make do-check-liberty` |
| Standard cells | about 48,000 (planned); 63,570 at RTL freeze | 65,831 after synthesis (sign-off `size`), 99,103 in the final database | `83e6b5f`, runs/signoff_eco_retry, sign-off `size` |
| Mutants caught | 85% of 30, 70% of 20 | pass, 29 of 30 and 18 of 20 (one more equivalent); survivors 3, 100 and 105 traced as equivalent in runs/bench_first | `83e6b5f`, runs/signoff_eco_retry, sign-off `mutants` |
| RTL coverage | 90% lines and branches | pass, 99.9% of lines and 98.9% of branches | `83e6b5f`, runs/signoff_eco_retry, sign-off `coverage` |
| Netlist against RTL | equal | sign-off `rtl` and `equiv` pass (14 of 31,110 compare points rest on 20,000 random cycles) | `83e6b5f`, runs/signoff_eco_retry |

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
-3.2 ps against -5.4 ps for the earlier RTL. Its first full run was
stopped after a detailed route that left 23 markers among the west
request pins (runs/signoff_miss_path); the hold repairs had packed the
rows there with the buffers of the input ports. With those buffers padded
when they are legalized (`446764b`), the run at `446764b` routed to 0
markers and reached the sign-off (runs/signoff_port_chains).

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
the first routes, read back from SPEF, and the block is routed again. The
detailed route takes the clock trunk nets first and alone, with M2 to M4
blocked outside 0.15 um of their pins (`flow/trunk_route.tcl`), and then
routes every other net round them in a session of its own. Each
tree's insertion delay is reported on both routes
(`build/flow/reports/5_*_clock_trees.txt`). Between routing and the final
stage, the timing ECO swaps cells between LVT and SLVT where setup fails on
the extracted wires, which needs no new routing (`ECO=0` leaves it out);
the sizing and buffering stage follows by default (`ECO_REPAIR=0` leaves
it out): slew, setup and hold repair on the extracted wires, then a new
detailed route of every signal net from updated guides, the trunk first, since routing only
the changed nets over the old wires did not converge. A last swap stage
(`5_5_eco_final`, from `flow/eco.tcl` again) then swaps cells to SLVT on
the new routes for setup, and swaps the drivers of nets whose loads see
over 70 ps. A driver that is SLVT already is resized instead, to the
smallest stronger cell of its family that keeps its loads under 56 ps on
its present wire. Where no stronger cell meets that, a data net gets a
buffer of its driver's master, and a clock net's driver moves; either goes
to the legal point off the macros that makes the longer of the two nets it
joins the shortest. Only the nets of the resized, new and moved cells are
routed again, in a session of their own (`flow/eco_reroute.tcl`,
`flow/eco_reroute_route.sh`); when that route stops on a pin that has lost
its access point, the net on that pin is routed again too, up to
`ECO_RIP_LIMIT` nets. The moved clock cell's nets are not routed by the
trunk pass. A final swap stage (`eco_swaps`)
swaps cells to SLVT once more for setup, to a margin of 2 ps, since that
route gives back some of what the swaps won. `make picture-final` draws the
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
(runs/signoff_reroute), and 2 hours 16 minutes at `446764b`
(runs/signoff_port_chains), and 3 hours 20 minutes at `2735401` while
trials shared the machine (runs/signoff_long_nets), and 2 hours 37 minutes
at `11efc16` with the trunk routed first (runs/signoff_trunk_first), and
3 hours 17 minutes at `3fafd59` while another full run and trials shared
the machine (runs/signoff_head), and 6 hours 10 minutes at `83e6b5f`, of
which 54 minutes for the sign-off, while another full run shared the
machine for its first 3 hours 40 minutes (runs/signoff_eco_retry); it runs
outside CI. `make macro-paths` reports
the setup and hold slack at the macro pins by class and the macro clock
arrival on the final database. `make do-eco`, `do-final`, `do-views` and `do-signoff` repeat
one step on the databases as they stand. The views are listed in
doc/integration.rst. `make do-views VIEW_INPUT=build/flow/results/3_place.odb
VIEWS_DIR=build/flow/views_place` writes them from the placement instead, to
try the scripts without a routed database, and `make check-liberty-underated`
shows that the Liberty check refuses a model without the derates.
`scripts/paths_excerpt.py` writes the worst setup, hold and transition
paths of a sign-off run for runs/. `scripts/route_detours.py`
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
