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

The head's RTL (`c2f134e`) mends the store streams: the entry chosen for a
drain takes no merge in that cycle, and every stream of the testbench run
`store_streams` takes one request a cycle (runs/store_streams). It has no
layout yet. Its first placement in the fixed outline misses setup at SS by
83.0 ps after detailed placement and by 35.2 ps after the clock tree's
repair, on miss-unit paths into `ready_q` and the fill state, where the
release's placement met it (`make cts` at `57b48cd`).

## Targets and results

Every figure is the sign-off command's unless a row says otherwise. The
release 1.1 column is its release run: one uninterrupted `make signoff
SIGNOFF_ARGS=--record` of `9228cec` from a clean clone
(runs/signoff_release_1_1). The release 1.2 column is its release run, one
`make signoff` of `4f735c1` from a clean clone to the GDS, then the views
and `signoff run --release` on its build (runs/signoff_release_1_2), whose
figures equal those of the
sign-off at `6c02610` of the same layout (runs/signoff_enable_copies). The
last column is the head's RTL of `c2f134e`, with the drain rule of
runs/store_streams, measured by the bench, the coverage and the flow's
synthesis only. This RTL has no layout yet, so the layout rows are empty
there.

| Target | Specification | Release 1.1 (`9228cec`) | Release 1.2 (`4f735c1`) | Head RTL (`c2f134e`, no layout) | Source |
| --- | --- | --- | --- | --- | --- |
| Setup, `clk` 1.176 ns | WNS >= 0 at SS, 0.63 V, 100 C, derated | +3.4 ps at SS, +161.6 at TT, +215.6 at FF | +17.6 ps at SS, +144.5 at TT, +211.6 at FF | no layout: +44.9 ps on the synthesized netlist without wires, **-83.0** ps after detailed placement and **-35.2** ps after the tree's repair at SS (`make cts` at `57b48cd`) | `setup_slack_func_*_ns` |
| Hold | >= 0 at every corner | +24.8 ps at SS, +14.2 at TT, +9.0 at FF | +25.7 ps at SS, +16.4 at TT, +10.3 at FF | no layout | `hold_slack_func_*_ns` |
| Hit throughput, 256-bit hits | >= 27.0 GB/s, loads alone, stores alone and any mix | 1:1 mix 27.18, loads 27.10, stores **22.53** GB/s | 1:1 mix 27.18, loads 27.10, stores 27.10 (lowest of six patterns), random order 27.10 GB/s; stores among three or more rows of one set **20.85** GB/s alone and **25.99** GB/s in a random 1:1 mix with loads at the lowest (A0 A1 B0 B1 in turn **21.13**), testbench run `store_streams` at `0737c50` over seeds 1 to 100 | 1:1 mix 27.18, loads 27.10, stores 27.10 (lowest of six patterns), random order 27.10 GB/s; every `store_streams` stream 27.10 GB/s over seeds 1 to 100 | `bench`, `goals`; `store_streams` run (runs/store_streams) |
| Load-hit latency | <= 5 cycles | 5 | 5 | 5 | `bench` |
| Miss rate, every victim dirty | >= 0.125 lines a cycle | 0.145 | 0.145 | 0.145 | `goals` |
| Die area | 39,400 to 39,460 um2 | 39,453 um2 (242.73 x 162.54 um) | 39,453 um2 | no layout | `goals` |
| Port register skew | within the window around the mean arrival | `clk` 28.3 ps (at most 58.8), `pclk` 33.7 ps at SS | `clk` 45.9 ps (at most 58.8), `pclk` 3.6 ps at SS, no register over | no layout | `clocks` |
| Clock transition | <= 45 ps | 39.2 ps | 39.1 ps at TT (own check at SS: 45.0 ps, passes) | no layout | `clocks`, own check `make do-check-port-skew` |
| Data transition | <= 70 ps | 0 pins over, worst 68.3 ps at SS | 0 pins over, worst 69.6 ps at SS | no layout | `electrical` |
| Fanout | <= 24 | 0 pins over | 0 pins over | no layout | `electrical` |
| Static IR drop | <= 3% per rail | 1.50% VSS, 0.98% VDD | 1.11% VSS, 0.73% VDD | no layout | `ir` |
| DRC, LVS, routing | clean | pass, 0 router markers | pass, 0 router markers | no layout | `drc`, `lvs`, `routing` |
| Mutants caught | 85% of all, 70% of control | 96.7%, 90.0% | 96.7%, 90.0% | not run | `mutants` |
| RTL coverage | 90% lines and branches | 99.9%, 98.9% | 99.9%, 98.9% | 99.9%, 98.9% | `coverage` |
| Netlist against RTL | equal | pass | pass | not run | `rtl`, `equiv`, `gatesim` |
| Clock trunk on M5 to M7 | >= 95% of every non-leaf net | **fail**: 229 of 245 nets | **fail**: 240 of 273 nets | no layout | own check `make do-check-trunk` |
| SLVT share | <= 32% | 3.5% of 99,103 cells | 4.7% of 103,255 cells | no layout | own check `make do-check-vt-share` |
| Scan | 16 chains shift | 16 of 16 | 16 of 16 (10,402 scan flops) | no layout | own check `make do-scan-shift-sim` |
| Power | (budgeted) | 63.1 mW at TT on the workload | 62.1 mW at TT on the workload | not measured (seed 1 of the workload drains 9,964 rows against 6,190) | `power` |
| Standard cells | about 48,000 planned | 65,831 after synthesis, 99,103 final | 69,451 after synthesis, 103,255 final | 71,222 after synthesis | `size`, `placement` |

## Open items

- **Head RTL without a layout**: the store buffer change of `c2f134e`
  makes the head's RTL differ from release 1.2's, so the head is not
  signed off. A first `make cts` of the head at `57b48cd` (synthesis
  71,222 cells, against 69,459) misses setup at SS by 83.0 ps after
  detailed placement and by 35.2 ps after the tree's repair, on paths from
  `miss_valid[3]` and `need_evict[4]` into `ready_q`, `fill_state` and
  `fill_field`, with 17 buffers on the worst one, where release
  1.2's placement met it (0.0 ps after each). Its cause has not been found,
  and no stage after the tree has been run on this RTL.
- **Useful skew on `ready_q`**: the path ECO clocks `ready_q` 30 ps later
  through a `BUFx4` on its clock pin. Its leaf net then drives a buffer, so
  the trunk check counts that 48.6 um leaf net as a non-leaf net at 0% on
  M5 to M7, and it is one of the 33 nets that fail there.
- **Store hit throughput needs a new layout** (runs/store_streams): the
  requirement is 27 GB/s on hits, one 256-bit store a cycle. In release
  1.2's RTL a drain waits while any store of its set and half is in S2 or
  S3, so stores that hit and move among three or more rows of one set run
  slower: in the testbench run `store_streams` over seeds 1 to 100, 1,000
  stores take up to 1,305 cycles (20.85 GB/s), and 1,000 loads and stores
  with equal chance up to 1,047 cycles (25.99 GB/s). In the RTL of
  `c2f134e` the entry chosen for a drain takes no merge in that cycle and
  the store opens a new entry instead, so drains no longer wait for stores,
  and every stream takes 1,004 cycles (27.10 GB/s) over seeds 1 to 100.
  The row is gone from signoff/pending, since every stream now meets the
  target. This RTL has no layout yet. Its synthesis has 71,222 cells
  against 69,459, its new path keeps at least 178 ps of setup slack on the
  synthesized netlist without wires, and seed 1 of the workload drains
  9,964 rows against 6,190, whose power is not measured.
- **Clock trunk share**: 229 of 245 non-leaf clock nets hold 95% of their
  wire on M5 to M7 in release 1.1, and 240 of 273 in release 1.2
  (runs/trunk_share, runs/signoff_release_1_2, signoff/pending).
- **Clock coupling is not analysed**: the trunk has no spacing rule, and no
  crosstalk analysis with timing windows was run. With the clock nets'
  coupling counted at 0.5 early and 1.5 late, release 1.1 would miss setup
  at SS by 14.6 ps and hold at FF by 10.2 ps, and release 1.2 by
  21.4 ps and 18.4 ps, with 400 hold endpoints failing at FF
  (runs/clock_coupling, on the SPEF of the sign-off at `6c02610` of the
  same layout).
- **Utilization**: the seven-entry store buffer fills the outline frozen
  at 53% to 55.0% by the floorplan check's count, which now reports that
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
  equivalent (runs/bench_first, there numbered 3, 100 and 105). In the
  draw of the head's RTL the same three mutants are numbered 3, 103 and
  108.
- The detailed router loses the access point of a few pins in the last ECO
  stage (DRT-1231). The stage routes those nets again, and the cause is not
  known.
- The last ECO stage stops with an error if a clock gate drives a slow
  clock net. No run has met this case.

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
with its floorplan, constraint and supply checks. `make signoff` builds the
whole block (about 5.5 hours on 15 cores) and runs the sign-off and the own
checks. The flow's stages are described in runs/index.rst.
