# Blantyre-L1D

Blantyre-L1D (`l1d`) is the 32 KiB, four-way, write-back L1 data cache of one
application core of an ADAS processor. It takes at most one load or store of
up to 256 bits a cycle with a 40-bit physical address, answers load hits and
every store in five cycles, and fills and writes back 64-byte lines over a
128-bit AXI4 master whose logic sleeps behind clock gates between misses.
Policy, way disable and event counters sit behind an APB4 slave on its own
clock. The block is one flat level on ASAP7 at 850 MHz, with eight SRAM
macros.

<img src="runs/l1d_routed_enable_copies.png" width="480" alt="Routed l1d of release 1.2: the four data ways along the north edge, the tags between ways 1 and 2, the line buffer in the south centre, clock trunks in red">

## Status

Release 1.2 (`4f735c1`) is the signed-off layout. It carries three RTL
mends and seven store buffer entries (`588dd09`, see the specification's
section Changes after RTL freeze), the clock tree of `e2497cd`, and a path
ECO on the routed database (`d91ee5c`) that gives the miss-path, AXI and
line-buffer clock gates a copy of the last four gates of their enable
beside them and clocks `ready_q` 30 ps later. One `make signoff` from a
clean clone rebuilt it with every database byte-equal to the layout of
runs/signoff_enable_copies, and its release sign-off gives **`SIGNOFF
PASS`** with 29 checks passing: setup +17.6 ps at SS and hold +10.3 ps at
FF (runs/signoff_release_1_2). The clock trunk share fails by the own
check, and in this RTL 256-bit stores among three or more rows of one set
run below the hit throughput target.

The head's layout (RTL of `251cd84`, flow of `2c54e52`) was built by one
`make final` from a clean clone, with the views and `signoff run --record`
on that build (runs/signoff_clock_mend). The RTL carries the drain rule of
`c2f134e`, under which every stream of the testbench run `store_streams`
takes one request a cycle (runs/store_streams), and the change of
`251cd84`, which takes the fill's store buffer query off the path to
`req_ready` (proved equal to the RTL before by `scripts/rtl_equiv.sh`).
The clock tree splits leaves whose flops lie in groups over 25 um apart,
and a register clock gate whose flops come over 28 ps late on the first
global routes moves one tree cell up. Its sign-off gives **`SIGNOFF
FAIL`** on one check, `electrical`: one clock buffer input, that of the
line buffer's write gate's far macro buffer, sees 80.4 ps at SS (at most
70). The 26 other checks that apply pass, `clocks` among them (port skew
of `clk` 39.5 ps at SS, clock transition 29.4 ps at TT), with setup
+11.1 ps at SS and hold +5.9 ps at FF. The miss is listed in
signoff/pending. The head's flow (`3329af8`) gives the moved gate a copy of
the upper net's driver instead: on a trial from this build's tree through
the detailed route, that pin came to 53.0 ps at SS. That flow has no
layout or sign-off of its own yet.

## Targets and results

Every figure is the sign-off command's unless a row says otherwise. The
release 1.1 column is its release run: one uninterrupted `make signoff
SIGNOFF_ARGS=--record` of `9228cec` from a clean clone
(runs/signoff_release_1_1). The release 1.2 column is its release run, one
`make signoff` of `4f735c1` from a clean clone to the GDS, then the views
and `signoff run --release` on its build (runs/signoff_release_1_2), whose
figures equal those of the
sign-off at `6c02610` of the same layout (runs/signoff_enable_copies). The
last column is the head's layout, one `make final` of `2c54e52` from a
clean clone, then the views and `signoff run --record` on its build
(runs/signoff_clock_mend).

| Target | Specification | Release 1.1 (`9228cec`) | Release 1.2 (`4f735c1`) | Head (flow of `2c54e52`) | Source |
| --- | --- | --- | --- | --- | --- |
| Setup, `clk` 1.176 ns | WNS >= 0 at SS, 0.63 V, 100 C, derated | +3.4 ps at SS, +161.6 at TT, +215.6 at FF | +17.6 ps at SS, +144.5 at TT, +211.6 at FF | +11.1 ps at SS, +151.3 at TT, +221.5 at FF | `setup_slack_func_*_ns` |
| Hold | >= 0 at every corner | +24.8 ps at SS, +14.2 at TT, +9.0 at FF | +25.7 ps at SS, +16.4 at TT, +10.3 at FF | +22.3 ps at SS, +12.3 at TT, +5.9 at FF | `hold_slack_func_*_ns` |
| Hit throughput, 256-bit hits | >= 27.0 GB/s, loads alone, stores alone and any mix | 1:1 mix 27.18, loads 27.10, stores **22.53** GB/s | 1:1 mix 27.18, loads 27.10, stores 27.10 (lowest of six patterns), random order 27.10 GB/s; stores among three or more rows of one set **20.85** GB/s alone and **25.99** GB/s in a random 1:1 mix with loads at the lowest (A0 A1 B0 B1 in turn **21.13**), testbench run `store_streams` at `0737c50` over seeds 1 to 100 | 1:1 mix 27.18, loads 27.10, stores 27.10 (lowest of six patterns), random order 27.10 GB/s; every `store_streams` stream 27.10 GB/s over seeds 1 to 100 | `bench`, `goals`; `store_streams` run (runs/store_streams) |
| Load-hit latency | <= 5 cycles | 5 | 5 | 5 | `bench` |
| Miss rate, every victim dirty | >= 0.125 lines a cycle | 0.145 | 0.145 | 0.145 | `goals` |
| Die area | 39,400 to 39,460 um2 | 39,453 um2 (242.73 x 162.54 um) | 39,453 um2 | 39,453 um2 | `goals` |
| Port register skew | within the window around the mean arrival | `clk` 28.3 ps (at most 58.8), `pclk` 33.7 ps at SS | `clk` 45.9 ps (at most 58.8), `pclk` 3.6 ps at SS, no register over | `clk` 39.5 ps at SS (at most 58.8), `pclk` 3.3 ps at SS, no register over | `clocks` |
| Clock transition | <= 45 ps | 39.2 ps | 39.1 ps at TT (own check at SS: 45.0 ps, passes) | 29.4 ps at TT (own check at SS: 34.3 ps) | `clocks`, own check `make do-check-port-skew` |
| Data transition | <= 70 ps | 0 pins over, worst 68.3 ps at SS | 0 pins over, worst 69.6 ps at SS | **fail**: 1 pin over, `clkbuf_macro_5_0/A` 80.4 ps at SS | `electrical` |
| Fanout | <= 24 | 0 pins over | 0 pins over | 0 pins over | `electrical` |
| Static IR drop | <= 3% per rail | 1.50% VSS, 0.98% VDD | 1.11% VSS, 0.73% VDD | 1.24% VSS, 0.73% VDD | `ir` |
| DRC, LVS, routing | clean | pass, 0 router markers | pass, 0 router markers | pass, 0 router markers | `drc`, `lvs`, `routing` |
| Mutants caught | 85% of all, 70% of control | 96.7%, 90.0% | 96.7%, 90.0% | 96.7%, 85.0% | `mutants` |
| RTL coverage | 90% lines and branches | 99.9%, 98.9% | 99.9%, 98.9% | 99.9%, 98.9% | `coverage` |
| Netlist against RTL | equal | pass | pass | pass | `rtl`, `equiv`, `gatesim` |
| Clock trunk on M5 to M7 | >= 95% of every non-leaf net | **fail**: 229 of 245 nets | **fail**: 240 of 273 nets | **fail**: 243 of 267 nets | own check `make do-check-trunk` |
| SLVT share | <= 32% | 3.5% of 99,103 cells | 4.7% of 103,255 cells | 3.7% of 104,918 cells | own check `make do-check-vt-share` |
| Scan | 16 chains shift | 16 of 16 | 16 of 16 (10,402 scan flops) | 16 of 16 (10,395 scan flops) | own check `make do-scan-shift-sim` |
| Power | (budgeted) | 63.1 mW at TT on the workload | 62.1 mW at TT on the workload | 62.8 mW at TT on the workload | `power` |
| Standard cells | about 48,000 planned | 65,831 after synthesis, 99,103 final | 69,451 after synthesis, 103,255 final | 71,665 after synthesis, 104,918 final | `size`, `placement` |

## Open items

- **Transition at the line buffer write gate's macro buffer**
  (runs/signoff_clock_mend, signoff/pending): `clkbuf_macro_5_0/A` sees
  80.4 ps at SS (at most 70). The gate balance on the first global routes
  hung the AXI gate on `delaynet_1_clk`, which also clocks the line
  buffer's gates from across the line buffer macros. That net's route ran
  to 112 um, the last ECO stage moved its driver beside the AXI gate, and
  the write gate's clock input went from 16.3 to 58.9 ps, which left its
  76 um output net, at 68.9 ps before, over the limit. The ECO stages
  leave a clock gate's place and master alone. `3329af8` gives the moved
  gate a copy of the upper net's driver; it was tried through the detailed
  route only (53.0 ps at that pin, runs/signoff_clock_mend).
- **Hold margin of the head's layout**: the second path ECO pass repairs
  hold to 5 ps rather than 10 ps, so that `ready_q` can take a delay
  buffer on its clock (`da311df`), and the sign-off's hold at FF is
  +5.9 ps, against +10.3 ps in release 1.2.
- **ECO stage summaries count pin swaps**: the ECO stages apply
  threshold-voltage swaps alone to the routed database, but their repairs
  also make pin swaps, which are dropped. The last two stages now leave
  pin swaps out (`ef11d17`); the stages before still report figures with
  them (the `eco` stage of runs/signoff_ready_path reported -3.9 ps
  where its database held -31.9 ps), which misleads a reader of those summaries and
  the slew choices that follow them.
- **Useful skew on `ready_q`**: the path ECO clocks `ready_q` later
  through a `BUFx4` on its clock pin. Its leaf net then drives a buffer, so
  the trunk check counts that leaf net as a non-leaf net at 0% on M5 to
  M7, and it is among the nets that fail there.
- **Clock trunk share**: 229 of 245 non-leaf clock nets hold 95% of their
  wire on M5 to M7 in release 1.1, 240 of 273 in release 1.2 and 243 of
  267 in the head's layout, where the two delay buffer nets that the last
  ECO stage routed again are among the failures (runs/trunk_share,
  runs/signoff_release_1_2, runs/signoff_clock_mend, signoff/pending).
- **Clock coupling is not analysed**: the trunk has no spacing rule, and no
  crosstalk analysis with timing windows was run. With the clock nets'
  coupling counted at 0.5 early and 1.5 late, release 1.1 would miss setup
  at SS by 14.6 ps and hold at FF by 10.2 ps, and release 1.2 by
  21.4 ps and 18.4 ps, with 400 hold endpoints failing at FF
  (runs/clock_coupling, on the SPEF of the sign-off at `6c02610` of the
  same layout).
- **Utilization**: the seven-entry store buffer fills the outline frozen
  at 53% to 55.5% by the floorplan check's count, which now reports that
  figure instead of judging it, since the die area is a locked limit.
- **Bench**: the checks of the RTL mends keep the weaknesses listed in
  runs/signoff_rtl_mends and runs/bench_way_disable. The `errors` checks
  rely on the lowest free miss entry being taken and sweep a window of a
  few cycles. The `way_disable` cases reach the old hang only in the cycle
  in which a later miss's claim is in flight, so a schedule change can move
  them off it. Since `f670f57` the random phase of `way_disable` catches
  the old hang at seeds 1 to 64, seed 1 included, and the `presetn` case
  reaches it at all seven offsets at 63 of 64 seeds, while the WAY_DISABLE
  write reaches it at three. Mutants 3, 102 and 107 survive and are held
  equivalent (runs/bench_first, there numbered 3, 100 and 105). The draw
  of the head's RTL has them as 3, 102 and 107 again, and one more
  survivor, control mutant 98: `rst_n` stuck at 1 in the miss unit's
  state reset, in the logic of `allocated_before`. We hold it equivalent by
  reasoning, without a port-hash run: `allocated_before` has no reset, row
  *m* is written in full when entry *m* is allocated, column *m* is
  cleared in every row then, and only rows of valid entries are read, so
  what the array holds through a reset never reaches a port. The control
  score is 85.0% (17 of 20) against 90.0% before.
- **`core_reset` and responses cut by a reset**: the bench now cuts a
  load hit and a store hit with `rst_n` at each of eight offsets after the
  hit is taken, and fails a copy of the RTL without the reset of
  `s4_valid` (a response after the release with nothing requested). The
  power-on half of that fault (an unknown `s4_valid`) cannot show in the
  bench, whose flops start at 0 under Verilator, and is caught by the
  four-state simulation `make xprop-sim`, which runs in `make signoff` and
  not in CI.
- The detailed router loses the access point of a few pins in the last ECO
  stage (DRT-1231). The stage routes those nets again, and the cause is not
  known.
- A clock gate that drives a slow clock net keeps its place and master in
  the ECO stages (`da84c1b`), so such a net is only helped by a stronger
  driver elsewhere; this is why the transition miss above stays.
- The sign-off of the head's layout ran in a clone outside the folder of
  the locked limits, so its `lock` check compared nothing and reported
  itself not applicable; `signoff run --only lock,design` in the work tree
  passes `lock`.

## Release

Release 1.2 is commit `4f735c1`: the RTL of `588dd09`, the flow of
`d91ee5c` with routing at 13 threads, and the documents of that commit. It
contains the RTL, the testbench, the reference and Murphi models, the
constraints of modes `func` and `shift`, the flow from synthesis to the
hand-off views (`make views`, listed in doc/integration.rst), the sign-off
configuration with the specification's locked limits, and the integration
notes. No view is committed. One `make signoff` from a clean clone of it
rebuilt the layout of runs/signoff_enable_copies with every database
byte-equal, and `signoff run --release` on that build gives `SIGNOFF PASS`
(29 checks, its figures equal to `runs/signoff.csv`), since neither pending
row names one of its checks (runs/signoff_release_1_2). Its 256-bit stores
among three or more rows of one set run below 27.0 GB/s and its clock
trunk share fails by the own check, so it is not signed off as a whole.
The interface document of that commit gives 0.77 to 0.91 requests a cycle
for those stores, a floor that not every stream meets, and no rate for
them mixed with loads. The rates that hold for its RTL, 0.75 to 0.92 alone
and 0.95 to 0.99 in a random 1:1 mix with loads, are in the head's
interface document (section Transfers) and runs/store_streams.

Release 1.1 (`9228cec`) has the RTL before the mends
(runs/signoff_release_1_1). Release 1.0 (`fa750af`) and the run history
are in runs/index.rst, and the RTL changes after the freeze in the
specification's section Changes after RTL freeze.

The flow of a later release, with group buffers that stand back from
their leaves and the trunk's spacing rule, is on the branch
`trunk-structure-ndr` and has been taken through the global routes and the
trunk pass only (runs/trunk_structure). The scripts under runs/trials ran
on the databases of the commits that their records name, and neither the
flow nor CI runs them.

## Tools

The sign-off is the machine's `signoff` command (version 1.6d), which this
project requires. Only its `SIGNOFF PASS` counts as signed off. The flow
uses Yosys with its built-in `read_slang`, OpenROAD, OpenSTA, KLayout,
Verilator, Icarus Verilog and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`. `make model` installs `rumur` from Debian's packages when it
is missing. Python 3 runs the reference model and the own checks.

## Testing

The test command is

    make ci

which `.ci/run` calls after installing what it needs (about 20 minutes). It
runs the sign-off's `lock`, `design`, `bench`, `mutants` and `coverage`
checks, the reference model's tests, and the flow through global placement
with its floorplan, constraint and supply checks. `scripts/rtl_equiv.sh
COMMIT` proves the RTL of the work tree equal to a commit's, register for
register (about 90 minutes), for RTL changes that must not change
behaviour; CI does not run it. `make signoff` builds the whole block
and then runs the views, the sign-off and the own checks. In
runs/signoff_clock_mend the build took 3 h 7 min to the GDS on 15 cores,
and the views and the sign-off, run side by side, 29 minutes more. The flow's stages are described in runs/index.rst.
