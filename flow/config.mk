# Blantyre-L1D flow settings, by stage

# design and kit
export DESIGN_NAME = l1d
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
export FLOW_DIR = build/flow
export RESULTS_DIR = $(FLOW_DIR)/results
export REPORTS_DIR = $(FLOW_DIR)/reports
export LOG_DIR = $(FLOW_DIR)/logs
export LIB_DIR = $(FLOW_DIR)/lib
# Thread counts are fixed, since the tools' results repeat only at a fixed
# count. Routing takes most of the run and gets more: 13, the count with
# which the signed-off layout was routed.
export THREADS = 4
ROUTE_THREADS = 13
export MACROS = fakeram7_256x256 fakeram7_128x64 fakeregfile_64x64

# views
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                 $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
export MACRO_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export MACRO_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
LIB_GROUPS = AO_%_211120 INVBUF_%_220122 OA_%_211120 SEQ_%_220123 SIMPLE_%_211120
liberty = $(foreach group,$(LIB_GROUPS),$(LIB_DIR)/asap7sc7p5t_$(subst %,$(1)_$(2),$(group)).lib)
export SLOW_LIBS = $(call liberty,LVT,SS_nldm) $(call liberty,SLVT,SS_nldm)
export FAST_LIBS = $(call liberty,LVT,FF_nldm) $(call liberty,SLVT,FF_nldm)
export TYPICAL_LIBS = $(call liberty,LVT,TT_nldm) $(call liberty,SLVT,TT_nldm)
export DRIVER_LIB_SLOW = $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib
export DRIVER_LIB_FAST = $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib
export DRIVER_LIB_TYPICAL = $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib
KIT_LIBS = $(SLOW_LIBS) $(FAST_LIBS) $(TYPICAL_LIBS) $(DRIVER_LIB_SLOW) $(DRIVER_LIB_FAST) $(DRIVER_LIB_TYPICAL)

# constraints
export SDC_FUNC = constraints/l1d_func.sdc
export SDC_SHIFT = constraints/l1d_shift.sdc

# synthesis
export SYNTH_LIBS = $(call liberty,LVT,SS_nldm)
export SYNTH_CLOCK_PS = 1176
export SYNTH_DRIVER = BUFx4_ASAP7_75t_L
export SYNTH_LOAD_FF = 4
export SYNTH_TIEHI = TIEHIx1_ASAP7_75t_L H
export SYNTH_TIELO = TIELOx1_ASAP7_75t_L L
# DFFHQx4 and DFFLQx4 have no scan twin; latches are never wanted
export SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL*

# floorplan
export SITE = asap7sc7p5t
export CORE_UTILIZATION = 0.53
# outline fixed at RTL freeze (53% of the frozen netlist), core width and height in um
export CORE_SIZE = 240.570 160.380
export CORE_ASPECT = 1.5
export CORE_MARGIN = 1.08
export CHANNEL_WIDTH = 25.0
export TAG_CLEARANCE = 10.0
# between the two tag macros (42 M4 tracks), filled by their halos
export TAG_GAP = 2.016
export MACRO_HALO = 1.0
export CHANNEL_DENSITY = 60

# pins
export PIN_LAYER_EAST_WEST = M4
export PIN_LAYER_NORTH_SOUTH = M5

# power grid
export SUPPLY_PIN_LAYER = M9

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# scan
export SCAN_CHAINS = 16
export SCAN_ENABLE_BUFFER = BUFx4_ASAP7_75t_L
export SCAN_CELLS = DFFHQNx1_ASAP7_75t_L:SDFHx1_ASAP7_75t_L DFFHQNx2_ASAP7_75t_L:SDFHx2_ASAP7_75t_L \
                    DFFHQNx3_ASAP7_75t_L:SDFHx3_ASAP7_75t_L

# placement
export PLACE_DENSITY = 0.62
export DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL*
export SETUP_MARGIN_PS = 0
export REPAIR_TNS_PCT = 5
export SLVT_LIMIT_PCT = 32

# clock tree
export CTS_ROOT_BUFFER = BUFx16f_ASAP7_75t_L
export CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_LEAF_BUFFER = BUFx12f_ASAP7_75t_L
# The group level's buffer (flow/cts.tcl) drives four leaf buffers over a
# few microns. With BUFx12f, whose output pin is 0.64 um long, 19 of the 21
# group nets that missed 95% of their wire on M5 to M7 in the run at 11efc16
# ran along that pin on M2 to M4; with BUFx6f, on that run's placement
# after the trunk pass, 234 of 245 trunk nets held 95% (runs/trunk_share).
export CTS_GROUP_BUFFER = BUFx6f_ASAP7_75t_L
# the builder's root of the register tree, and the delay that balances it
# against the gated trees
export CTS_REGISTER_ROOT = clkbuf_regs_0_clk
export CTS_DELAY_BUFFER = BUFx4_ASAP7_75t_L
export CTS_BALANCE_PS = 8
# No delay buffers: on placement estimates one BUFx4 brought the register
# tree from 17 ps ahead of the gated flops to 9 ps behind them at SS, but on
# the first global routes it then ran 28 ps (SS) and 15 ps (FF) behind, and
# the hold repair there added 5,927 cells
export CTS_MAX_DELAY_BUFFERS = 0
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 30
export CTS_LEAF_GROUP = 4
# sink groups of one leaf net further apart than this get leaf buffers of
# their own (flow/cts.tcl)
export CTS_LEAF_GAP_UM = 25
export CTS_MAX_WIRE_UM = 60
# least distance from a tree cell to the driver of a net that it alone loads
# (flow/cts.tcl), so that the net has wire on M5 to M7 between its via
# stacks. Each stack leaves up to about 0.2 um below M5: at 5 um the
# builder's delay-buffer net held 91.4% of 4.4 um (runs/trunk_share).
export CTS_MIN_TRUNK_UM = 10
# Macro clock pins hang this many levels above the flops' leaf buffers: the
# macro buffer is a sibling of the leaf's parent (a group buffer), so a
# near macro's pin is driven one buffer ahead of the flops (R8). A far
# macro's second buffer brings it level with them. Two levels up put four
# macro buffers on a quarter-die trunk net, whose far loads then saw 117 ps.
export MACRO_CLOCK_LEVELS = 1
export MACRO_CLOCK_BUFFER = BUFx16f_ASAP7_75t_L
export MACRO_CLOCK_GATE = ICGx4_ASAP7_75t_L
# the clock gates of registers (flow/cts.tcl)
export CTS_GATE = ICGx4_ASAP7_75t_L
export CTS_GATE_BALANCE_PS = 32

# timing repair after the tree
export CTS_REPAIR_TNS_PCT = 5
export CTS_SETUP_ITERATIONS = 200
export HOLD_MARGIN_PS = 10
# free sites on either side of each buffer between a port and its first
# logic cell when the hold and global-route repairs legalize (flow/repair.tcl)
export PORT_CHAIN_PADDING = 2

# repair on the first global routes' parasitics, before the second global
# route
export GRT_SLEW_MARGIN_PCT = 20
# A clock gate of registers whose registers come more than this after the
# register tree on average at SS, on the first global routes, moves up one
# tree cell, with a copy of the upper net's driver (flow/global_route.tcl). On those routes of the run in
# runs/signoff_ready_path the AXI gate's registers came 34.5 ps late and
# the miss-path gate's 22.5 ps; in the routed database the AXI gate's were
# 47.0 ps late and put 74 port registers outside the port skew window.
export GRT_GATE_BALANCE_PS = 28
# Setup is repaired to this margin, since the second global route gave
# back 37 to 84 ps of what the repair had won (runs/signoff_turned)
export GRT_SETUP_MARGIN_PS = 40
export GRT_REPAIR_TNS_PCT = 100
export GRT_SETUP_ITERATIONS = 150
export GRT_HOLD_MARGIN_PS = 15

# timing ECO on the routed database, between detailed routing and the
# final stage (ECO=0 leaves it out)
ECO ?= 1
# New nets are timed on placement estimates, which ran short of their routes
# (net67755 of the run at f0e4934: 48.2 um apart, 60.6 um routed), so the ECO
# repairs slew with the margin of the global-route repair.
export ECO_SLEW_MARGIN_PCT = 20
# setup margin of the last threshold-voltage swaps, for the difference
# between the flow's extraction and the sign-off's (Makefile, eco_swaps)
export ECO_SWAP_MARGIN_PS = 2
export ECO_REPAIR_TNS_PCT = 100
export ECO_SETUP_ITERATIONS = 150
# more changed nets than this stop the ECO as a runaway repair; the
# seven-entry store buffer's repair changed 3,130 (626 slew misses, 226
# hold buffers), and the ECO route takes every signal net again anyway
export ECO_MAX_NETS = 4000
# Path ECO after the swaps (flow/eco_paths.tcl). Its setup margin covers
# the routes of the nets it changes: on the trial of the clock-gate sizing
# on the run at d13c5a1 the swaps' estimate of -2.6 ps came to -12.1 ps
# once the changed nets were routed. At 30 ps the repair on the run at
# e2497cd reached +9.5 ps and changed 1,873 nets. A clock gate whose enable has less
# slack than the margin gets a copy of its enable's gates that lie farther
# than the radius from it, at most the depth of them; on the run at e2497cd
# the four far gates stood 130 to 170 um from their clock gates, the
# nearest gate before them 57 um.
export ECO_PATHS_SETUP_MARGIN_PS = 20
export ECO_PATHS_SLEW_MARGIN_PCT = 5
export ECO_GATE_CONE_RADIUS_UM = 80
export ECO_GATE_CONE_DEPTH = 8
# useful skew in the path ECO: registers under this setup slack after its
# repair, at most the limit of them, get a CTS_DELAY_BUFFER on their clock
# pin, taken as this much delay in the launch and hold checks; on ready_q
# in the run at e2497cd it gave 30 ps at SS
export ECO_PATHS_SKEW_BELOW_PS = 10
export ECO_PATHS_SKEW_PS = 15
export ECO_PATHS_SKEW_LIMIT = 8
# The second pass delays the clock of every register that its repair
# leaves under the repair's margin, and takes 5 ps of hold margin, so that
# a register with 20 ps of hold can take the buffer's 15 ps. On the run at
# 251cd84 ready_q came to +18.1 ps after the first pass's repair and -17.0
# ps once routed, and to +18.2 ps and -5.2 ps in the second pass, with
# 20.4 ps of hold, so neither pass delayed its clock.
export ECO_PATHS2_SKEW_BELOW_PS = 20
export ECO_PATHS2_HOLD_MARGIN_PS = 5
# nets that the last ECO stage's route takes again when one of their pins
# has lost its access point (flow/eco_reroute_route.sh); one did in the run
# at aa55982
export ECO_RIP_LIMIT = 10

# routing
export MIN_CLOCK_TRUNK_LAYER = M5
export ROUTING_ADJUSTMENT = 0.25
# Detailed routing stops after this many iterations. The first pass,
# with a trunk rule of twice the width, had 1,234 violations left after
# seven and lost a tenth an iteration; from the tenth on, an iteration
# takes about three minutes, so twenty bounds the stage to under two hours.
export ROUTE_ITERATIONS = 20
# the clock trunk's own first pass (flow/detail_route.tcl): M2 to M4 are
# blocked but within this distance of a trunk pin
export TRUNK_ROUTE_ITERATIONS = 5
export TRUNK_PIN_WINDOW_UM = 0.15
export TRUNK_BLOCKED_LAYERS = M2 M3 M4

# fill and GDS
export FILL_CELLS = FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
export CELL_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

# own checks
export TRUNK_SHARE_PCT = 95
