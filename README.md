# Blantyre-L1D

Blantyre-L1D (`l1d`) is the 32 KiB, four-way, write-back L1 data cache of one
application core of an ADAS processor. It takes one load or store of up to 256
bits a cycle with a 40-bit physical address, answers load hits and every store
in five cycles, and fills and writes back 64-byte lines over a 128-bit AXI4
master whose logic sleeps behind clock gates between misses. Policy, way
disable and event counters sit behind an APB4 slave on its own clock. The
block is one flat level on ASAP7 at 850 MHz, with eight SRAM macros.

<img src="runs/l1d_routed.png" width="480" alt="Routed l1d: the four data ways along the north edge, the tags between ways 1 and 2, the line buffer in the south centre, clock trunks in red">

## Status

The sign-off command gives `SIGNOFF PASS` (28 checks) on the flow of this
release, but the block is **not signed off as a whole**. The clock trunk
share, a target of the specification that the command does not measure,
fails by the own check `make do-check-trunk`. The open items are listed
below the table.

## Targets and results

Unless a row says otherwise, every figure is the sign-off command's, from
the release run: one uninterrupted `make signoff SIGNOFF_ARGS=--record` of
commit `9228cec` from a clean clone (runs/signoff_release_1_1). Every
database and figure of that run equals the run at `83e6b5f`
(runs/signoff_eco_retry).

| Target | Specification | Measured | Source |
| --- | --- | --- | --- |
| Setup, `clk` 1.176 ns | WNS >= 0 at SS, 0.63 V, 100 C, derated | +3.4 ps at SS, +161.6 ps at TT, +215.6 ps at FF | `setup_slack_func_*_ns` |
| Hold | >= 0 at every corner | +24.8 ps at SS, +14.2 ps at TT, +9.0 ps at FF | `hold_slack_func_*_ns` |
| Hit throughput, 1:1 loads and stores | >= 27.0 GB/s | 27.18 GB/s | `bench` |
| Load-hit latency | <= 5 cycles | 5 | `bench` |
| Miss rate, every victim dirty | >= 0.125 lines a cycle | 0.145 | `goals` |
| Die area | 39,400 to 39,460 um2 | 39,453 um2 (242.73 x 162.54 um) | `goals` |
| Port register skew | within the window around the mean arrival | `clk` 28.3 ps (at most 58.8 ps), `pclk` 33.7 ps (at most 500 ps) at SS | `clocks` |
| Clock transition | <= 45 ps | 39.2 ps | `clocks` |
| Data transition | <= 70 ps | 0 pins over, worst 68.3 ps at SS | `electrical` |
| Fanout | <= 24 | 0 pins over | `electrical` |
| Static IR drop | <= 3% per rail | 1.50% VSS, 0.98% VDD | `ir` |
| DRC, LVS, routing | clean | pass, 0 router markers | `drc`, `lvs`, `routing` |
| Mutants caught | 85% of all, 70% of control | 96.7%, 90.0% | `mutants` |
| RTL coverage | 90% lines and branches | 99.9% lines, 98.9% branches | `coverage` |
| Netlist against RTL | equal | pass (14 of 31,110 points by 20,000 random cycles) | `rtl`, `equiv` |
| Clock trunk on M5 to M7 | >= 95% of every non-leaf net | **fail**: 229 of 245 nets | own check `make do-check-trunk` |
| SLVT share | <= 32% | 3.5% of 99,103 cells | own check `make do-check-vt-share` |
| Scan | 16 chains shift | 16 of 16 | own check `make do-scan-shift-sim` |
| Power | (budgeted) | 63.1 mW at TT on the workload | `power` |
| Standard cells | about 48,000 planned | 65,831 after synthesis, 99,103 final | `size`, `placement` |

## Open items

- **Clock trunk share**: 229 of 245 non-leaf clock nets hold 95% of their
  wire on M5 to M7. Fifteen are group nets of 4.4 to 12.6 um between leaf
  buffers 3 to 5 um apart, too short to outweigh the M2 to M4 at their pins.
  The sixteenth is a branch net that the last ECO stage moved and routed
  without the trunk pass (runs/trunk_share, signoff/pending).
- **Clock coupling is not analysed**: the trunk has no spacing rule, and no
  crosstalk analysis with timing windows was run. With the clock nets'
  coupling counted at 0.5 early and 1.5 late, setup at SS would miss by
  14.6 ps and hold at FF by 10.2 ps (runs/clock_coupling).
- The detailed router loses the access point of a few pins in the last ECO
  stage (DRT-1231). The stage routes those nets again, and the cause is not
  known.
- The last ECO stage stops with an error if a clock gate drives a slow
  clock net. No run has met this case.

## Release

Release 1.1 is commit `9228cec`: the RTL and flow of `fa4cdaf` with the
documents of that commit. It contains the RTL, the testbench, the
reference and Murphi models, the constraints of modes `func` and `shift`,
the flow from synthesis to the hand-off views (`make views`, listed in
doc/integration.rst), the sign-off configuration with the specification's
locked limits, and the integration notes. No view is committed. Its
release run gives `SIGNOFF PASS`, and `signoff run --release` on the same
build gives `SIGNOFF PASS` too (29 checks, its figures equal to `runs/signoff.csv`), since the trunk share is not one of its checks (runs/signoff_release_1_1). The open items
above stay open in this release, so it is not signed off as a whole.
Release 1.0 (`fa750af`) and the run history are in runs/index.rst, and the
RTL changes after the freeze in the specification's section Changes after
RTL freeze.

The flow of the next release, with group buffers that stand back from
their leaves and the trunk's spacing rule, is on the branch
`trunk-structure-ndr` and has been taken through the global routes and the
trunk pass only (runs/trunk_structure).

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

which `.ci/run` calls after installing what it needs (about 10 minutes). It
runs the sign-off's `lock`, `design`, `bench`, `mutants` and `coverage`
checks, the reference model's tests, and the flow through global placement
with its floorplan, constraint and supply checks. `make signoff` builds the
whole block (about 5.5 hours on 15 cores) and runs the sign-off and the own
checks. The flow's stages are described in runs/index.rst.
