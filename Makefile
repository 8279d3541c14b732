# Blantyre-L1D build
include flow/config.mk

SHELL = /bin/bash
OPENROAD = openroad -no_init -no_splash -exit
OPENROAD_PYTHON = openroad -python -no_splash -exit
STAGE = python3 flow/stage.py
RESULTS = $(RESULTS_DIR)

export RTL_FILES ?= $(shell python3 -c 'import glob, json; files = []; [files.append(f) for p in json.load(open("design.json"))["files"] for f in sorted(glob.glob(p)) if f not in files]; print(" ".join(files))')

LOAD = flow/load.tcl
SDC = $(SDC_FUNC) $(SDC_SHIFT) constraints/l1d_common.sdc constraints/l1d_crossings.sdc
KIT_SETTINGS = PLATFORM_DIR TECH_LEF SC_LEFS MACRO_LEFS MACRO_LIBS SLOW_LIBS FAST_LIBS DRIVER_LIB_SLOW DRIVER_LIB_FAST \
               DONT_USE MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_TRUNK_LAYER THREADS

.PHONY: check-placed openroad-script all lib synth synth-units floorplan place-gp flow-checks place picture picture-final do-picture early check-floorplan ci ci-signoff ci-layout clean-flow

all: place

# Liberty, unpacked from the kit at run time
lib:
	@$(STAGE) lib --settings KIT_LIBS --outputs $(KIT_LIBS) -- \
	  bash -c 'mkdir -p $(LIB_DIR) && for lib in $(KIT_LIBS); do \
	    name=$$(basename $$lib); source=$(PLATFORM_DIR)/lib/NLDM/$$name; \
	    if [ -f $$source.gz ]; then gunzip -c $$source.gz > $$lib; else cp $$source $$lib; fi; done'

# synthesis
SYNTH_SETTINGS = DESIGN_NAME RTL_FILES SYNTH_LIBS MACRO_LIBS SYNTH_CLOCK_PS SYNTH_DRIVER SYNTH_LOAD_FF SYNTH_TIEHI SYNTH_TIELO SYNTH_DONT_USE

synth: lib
	@SYNTH_UNITS=0 $(STAGE) synth --inputs flow/synth.tcl $(RTL_FILES) $(SYNTH_LIBS) --settings $(SYNTH_SETTINGS) \
	  --outputs $(RESULTS)/1_synth.v -- yosys -c flow/synth.tcl

synth-units: lib
	@SYNTH_UNITS=1 $(STAGE) synth_units --inputs flow/synth.tcl $(RTL_FILES) $(SYNTH_LIBS) --settings $(SYNTH_SETTINGS) \
	  --outputs $(REPORTS_DIR)/synth_units.txt -- yosys -c flow/synth.tcl

# floorplan, macros, pins, scan flops, taps and power grid
FLOORPLAN_SETTINGS = $(KIT_SETTINGS) SITE CORE_UTILIZATION CORE_SIZE CORE_ASPECT CORE_MARGIN CHANNEL_WIDTH TAG_CLEARANCE TAG_GAP MACRO_HALO \
                     CHANNEL_DENSITY PIN_LAYER_EAST_WEST PIN_LAYER_NORTH_SOUTH SUPPLY_PIN_LAYER SCAN_CELLS

floorplan: synth
	@STAGE_INPUT=$(RESULTS)/1_synth.v $(STAGE) floorplan \
	  --inputs flow/floorplan.py flow/pdn.tcl $(LOAD) $(RESULTS)/1_synth.v --settings $(FLOORPLAN_SETTINGS) \
	  --outputs $(RESULTS)/2_floorplan.odb -- $(OPENROAD_PYTHON) flow/floorplan.py

# global placement, then scan chains stitched by location
PLACE_SETTINGS = $(KIT_SETTINGS) PLACE_DENSITY SCAN_CHAINS SCAN_CELLS SCAN_ENABLE_BUFFER SDC_FUNC

place-gp: floorplan
	@STAGE_INPUT=$(RESULTS)/2_floorplan.odb $(STAGE) place_gp \
	  --inputs flow/global_place.tcl flow/scan_stitch.py $(LOAD) $(SDC) $(RESULTS)/2_floorplan.odb --settings $(PLACE_SETTINGS) \
	  --outputs $(RESULTS)/3_1_place_gp.odb -- bash -c '$(OPENROAD) flow/global_place.tcl && \
	    STAGE_INPUT=$(RESULTS)/3_0_place_gp_unstitched.odb STAGE_OUTPUT=$(RESULTS)/3_1_place_gp.odb $(OPENROAD_PYTHON) flow/scan_stitch.py'

# the checks that CI holds the placed database to
flow-checks: flow-checks-func flow-checks-shift

flow-checks-%: place-gp
	@CHECK_MODE=$* STAGE_INPUT=$(RESULTS)/3_1_place_gp.odb $(STAGE) flow_checks_$* \
	  --inputs flow/flow_checks.tcl $(LOAD) $(SDC) $(RESULTS)/3_1_place_gp.odb --settings $(KIT_SETTINGS) CHECK_MODE \
	  --outputs $(REPORTS_DIR)/flow_checks_$*.txt -- $(OPENROAD) flow/flow_checks.tcl

# electrical repair, timing repair and legal placement
place: place-gp
	@STAGE_INPUT=$(RESULTS)/3_1_place_gp.odb $(STAGE) place_resize \
	  --inputs flow/resize.tcl $(LOAD) $(SDC) $(RESULTS)/3_1_place_gp.odb --settings $(PLACE_SETTINGS) \
	  --outputs $(RESULTS)/3_2_place_resize.odb -- $(OPENROAD) flow/resize.tcl
	@STAGE_INPUT=$(RESULTS)/3_2_place_resize.odb $(STAGE) place_timing \
	  --inputs flow/repair_timing.tcl $(LOAD) $(SDC) $(RESULTS)/3_2_place_resize.odb --settings $(PLACE_SETTINGS) SETUP_MARGIN_PS REPAIR_TNS_PCT \
	  --outputs $(RESULTS)/3_3_place_timing.odb -- $(OPENROAD) flow/repair_timing.tcl
	@STAGE_INPUT=$(RESULTS)/3_3_place_timing.odb $(STAGE) place_detail \
	  --inputs flow/detail_place.tcl $(LOAD) $(SDC) $(RESULTS)/3_3_place_timing.odb --settings $(PLACE_SETTINGS) \
	  --outputs $(RESULTS)/3_place.odb -- $(OPENROAD) flow/detail_place.tcl

# Layout picture for the README: macros by role, cells, clock trunks. It is
# drawn from the final database, or with do-picture from any other
# (PICTURE_INPUT=build/flow/results/4_cts.odb).
PICTURE_INPUT ?= $(RESULTS)/6_final.odb
PICTURE_NAME = $(basename $(notdir $(PICTURE_INPUT)))
PICTURE_SHAPES = $(REPORTS_DIR)/$(PICTURE_NAME)_shapes.txt
PICTURE_IMAGE = $(REPORTS_DIR)/l1d_$(PICTURE_NAME).png

picture: place
	$(MAKE) do-picture PICTURE_INPUT=$(RESULTS)/3_place.odb

picture-final: final
	$(MAKE) do-picture

do-picture:
	@mkdir -p $(REPORTS_DIR)
	@STAGE_INPUT=$(PICTURE_INPUT) PICTURE_SHAPES=$(PICTURE_SHAPES) $(STAGE) picture_$(PICTURE_NAME) \
	  --inputs flow/picture_shapes.py flow/picture.py scripts/check_trunk.py $(PICTURE_INPUT) \
	  --settings MIN_CLOCK_TRUNK_LAYER MAX_ROUTING_LAYER SUPPLY_PIN_LAYER --outputs $(PICTURE_IMAGE) -- \
	  bash -c '$(OPENROAD_PYTHON) flow/picture_shapes.py && \
	    klayout -b -r flow/picture.py -rd shapes=$(PICTURE_SHAPES) -rd image=$(PICTURE_IMAGE)'

# early sign-off and the floorplan targets on the placed database
early: place-gp
	signoff run signoff/l1d.toml -j 4 --early $(RESULTS)/3_1_place_gp.odb --out build/signoff_early

check-floorplan: place-gp
	python3 scripts/check_floorplan.py $(RESULTS)/3_1_place_gp.odb flow/config.mk

check-placed: place
	python3 scripts/check_floorplan.py $(RESULTS)/3_place.odb flow/config.mk --legal

# continuous integration: sources and bench, tests, then the flow through global placement
ci:
	$(MAKE) -j2 ci-signoff ci-layout

ci-signoff:
	signoff run signoff/l1d.toml -j 6 --only lock,design,bench,mutants,coverage --out build/signoff_ci

ci-layout:
	python3 -m pytest -q tests
	$(MAKE) place-gp
	$(MAKE) -j3 flow-checks early check-floorplan

# any OpenROAD script with the flow's settings, for debugging a stage
openroad-script:
	$(OPENROAD) $(SCRIPT)

clean-flow:
	rm -rf $(FLOW_DIR)/results $(FLOW_DIR)/reports $(FLOW_DIR)/logs $(FLOW_DIR)/stamps

# protocol models, outside CI

.PHONY: model
model:
	@command -v rumur >/dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }
	$(MAKE) -C model/murphi model

# clock tree, then timing repair against the built tree
CTS_SETTINGS = $(KIT_SETTINGS) SDC_FUNC CTS_ROOT_BUFFER CTS_BUFFERS CTS_LEAF_BUFFER CTS_GROUP_BUFFER CTS_REGISTER_ROOT CTS_DELAY_BUFFER CTS_BALANCE_PS CTS_MAX_DELAY_BUFFERS CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_LEAF_GROUP CTS_LEAF_GAP_UM CTS_MAX_WIRE_UM CTS_MIN_TRUNK_UM MACRO_CLOCK_LEVELS \
               MACRO_CLOCK_BUFFER MACRO_CLOCK_GATE CTS_GATE CTS_GATE_BALANCE_PS
CTS_REPAIR_SETTINGS = $(KIT_SETTINGS) SDC_FUNC SETUP_MARGIN_PS HOLD_MARGIN_PS CTS_REPAIR_TNS_PCT CTS_SETUP_ITERATIONS PORT_CHAIN_PADDING
GRT_SETTINGS = $(KIT_SETTINGS) SDC_FUNC MIN_CLOCK_TRUNK_LAYER ROUTING_ADJUSTMENT GRT_GATE_BALANCE_PS
GRT_REPAIR_SETTINGS = $(GRT_SETTINGS) GRT_SETUP_MARGIN_PS GRT_SLEW_MARGIN_PCT GRT_REPAIR_TNS_PCT GRT_SETUP_ITERATIONS GRT_HOLD_MARGIN_PS PORT_CHAIN_PADDING
ROUTE_SETTINGS = $(GRT_SETTINGS) ROUTE_ITERATIONS TRUNK_ROUTE_ITERATIONS TRUNK_PIN_WINDOW_UM TRUNK_BLOCKED_LAYERS
ECO_SETTINGS = $(KIT_SETTINGS) SDC_FUNC SETUP_MARGIN_PS HOLD_MARGIN_PS ECO_SLEW_MARGIN_PCT ECO_REPAIR_TNS_PCT ECO_SETUP_ITERATIONS ROUTE_ITERATIONS TRUNK_ROUTE_ITERATIONS TRUNK_PIN_WINDOW_UM TRUNK_BLOCKED_LAYERS
FINAL_SETTINGS = $(KIT_SETTINGS) SDC_FUNC FILL_CELLS
GDS_SETTINGS = DESIGN_NAME PLATFORM_DIR TECH_LEF SC_LEFS MACRO_LEFS CELL_GDS

define cts_stages
	@STAGE_INPUT=$(RESULTS)/3_place.odb $(STAGE) cts \
	  --inputs flow/cts.tcl $(LOAD) $(SDC) $(RESULTS)/3_place.odb --settings $(CTS_SETTINGS) \
	  --outputs $(RESULTS)/4_1_cts.odb -- $(OPENROAD) flow/cts.tcl
	@STAGE_INPUT=$(RESULTS)/4_1_cts.odb $(STAGE) cts_setup \
	  --inputs flow/cts_repair.tcl $(LOAD) $(SDC) $(RESULTS)/4_1_cts.odb --settings $(CTS_REPAIR_SETTINGS) \
	  --outputs $(RESULTS)/4_2_cts_setup.odb -- $(OPENROAD) flow/cts_repair.tcl
	@STAGE_INPUT=$(RESULTS)/4_2_cts_setup.odb $(STAGE) cts_hold \
	  --inputs flow/cts_hold.tcl flow/repair.tcl $(LOAD) $(SDC) $(RESULTS)/4_2_cts_setup.odb --settings $(CTS_REPAIR_SETTINGS) \
	  --outputs $(RESULTS)/4_cts.odb -- $(OPENROAD) flow/cts_hold.tcl
endef

define grt_stages
	@THREADS=$(ROUTE_THREADS) STAGE_INPUT=$(RESULTS)/4_cts.odb $(STAGE) global_route \
	  --inputs flow/global_route.tcl flow/clock_report.tcl $(LOAD) $(SDC) $(RESULTS)/4_cts.odb --settings $(GRT_SETTINGS) \
	  --outputs $(RESULTS)/5_0_grt.odb $(RESULTS)/5_0_grt_slow.spef $(RESULTS)/5_0_grt_fast.spef \
	  -- $(OPENROAD) flow/global_route.tcl
	@THREADS=$(ROUTE_THREADS) STAGE_INPUT=$(RESULTS)/5_0_grt.odb $(STAGE) global_route_repair \
	  --inputs flow/global_route_repair.tcl flow/repair.tcl flow/clock_report.tcl $(LOAD) $(SDC) $(RESULTS)/5_0_grt.odb \
	    $(RESULTS)/5_0_grt_slow.spef $(RESULTS)/5_0_grt_fast.spef --settings $(GRT_REPAIR_SETTINGS) \
	  --outputs $(RESULTS)/5_1_grt.odb -- $(OPENROAD) flow/global_route_repair.tcl
endef

define route_stages
	$(grt_stages)
	@THREADS=$(ROUTE_THREADS) STAGE_INPUT=$(RESULTS)/5_1_grt.odb TRUNK_OUTPUT=$(RESULTS)/5_2_route_trunk.odb $(STAGE) detail_route \
	  --inputs flow/detail_route.tcl flow/trunk_route.tcl $(LOAD) $(SDC) $(RESULTS)/5_1_grt.odb --settings $(ROUTE_SETTINGS) \
	  --outputs $(RESULTS)/5_2_route.odb -- \
	  bash -c '$(OPENROAD) flow/trunk_route.tcl && STAGE_INPUT=$(RESULTS)/5_2_route_trunk.odb $(OPENROAD) flow/detail_route.tcl'
	$(if $(filter 1,$(ECO)),$(eco_stage))
endef

define eco_stage
	@THREADS=$(ROUTE_THREADS) ECO_NAME=5_3_eco ECO_SLEW_SWAPS=0 STAGE_INPUT=$(RESULTS)/5_2_route.odb $(STAGE) eco \
	  --inputs flow/eco.tcl flow/eco_apply.py flow/extract.tcl $(LOAD) $(SDC) $(RESULTS)/5_2_route.odb --settings $(ECO_SETTINGS) \
	  --outputs $(RESULTS)/5_3_eco.odb -- bash -c '$(OPENROAD) flow/eco.tcl && $(OPENROAD_PYTHON) flow/eco_apply.py'
	$(if $(filter 1,$(ECO_REPAIR)),$(eco_repair_stage))
endef

# Sizing and buffering on the routed database after the swaps, with the
# changed nets routed again (ECO_REPAIR=0 leaves it out). On the routed
# run at b0a18b6 it took the data slew misses from 102 to 8 and setup at
# SS from -28.1 to -12.6 ps with 166 cells and 383 nets routed again; the
# ECO route now routes every signal net again (flow/eco_repair.tcl).
ECO_REPAIR ?= 1
define eco_repair_stage
	@THREADS=$(ROUTE_THREADS) STAGE_INPUT=$(RESULTS)/5_3_eco.odb $(STAGE) eco_repair \
	  --inputs flow/eco_repair.tcl flow/eco_repair_route.tcl flow/trunk_route.tcl flow/repair.tcl flow/extract.tcl $(LOAD) $(SDC) \
	    $(RESULTS)/5_3_eco.odb --settings $(ECO_SETTINGS) ECO_MAX_NETS --outputs $(RESULTS)/5_4_eco_repair.odb -- \
	  bash -c '$(OPENROAD) flow/eco_repair.tcl && \
	    STAGE_INPUT=$(RESULTS)/5_4_eco_unrouted.odb TRUNK_OUTPUT=$(RESULTS)/5_4_eco_trunk.odb $(OPENROAD) flow/trunk_route.tcl && \
	    STAGE_INPUT=$(RESULTS)/5_4_eco_trunk.odb $(OPENROAD) flow/eco_repair_route.tcl'
	$(eco_final_stage)
endef

# Threshold-voltage swaps once more on the routes of the sizing and
# buffering ECO, for the setup and slew that its new route leaves, with the
# drivers of slow nets swapped too. On the trial of the run at f0e4934 that
# route left setup at -7.4 ps on one path and four loads over 70 ps.
# Drivers that are SLVT already are then resized, and only their nets are
# routed again, in a session of their own (flow/eco_reroute.tcl,
# flow/eco_reroute_route.sh). A net whose pin has lost its access point is
# routed again too, up to ECO_RIP_LIMIT nets.
define eco_final_stage
	@THREADS=$(ROUTE_THREADS) ECO_NAME=5_5_eco_final ECO_SLEW_SWAPS=1 STAGE_INPUT=$(RESULTS)/5_4_eco_repair.odb $(STAGE) eco_final \
	  --inputs flow/eco.tcl flow/eco_apply.py flow/eco_reroute.tcl flow/eco_reroute_route.sh flow/eco_reroute_route.tcl \
	    flow/eco_rip_pin.tcl flow/repair.tcl flow/extract.tcl $(LOAD) $(SDC) $(RESULTS)/5_4_eco_repair.odb \
	  --settings $(ECO_SETTINGS) MACRO_HALO ECO_RIP_LIMIT --outputs $(RESULTS)/5_5_eco_final.odb -- \
	  bash -c '$(OPENROAD) flow/eco.tcl && $(OPENROAD_PYTHON) flow/eco_apply.py && \
	    STAGE_INPUT=$(RESULTS)/5_5_eco_final.odb $(OPENROAD) flow/eco_reroute.tcl && \
	    if [ -f $(RESULTS)/5_5_eco_final_unrouted.odb ]; then \
	      STAGE_INPUT=$(RESULTS)/5_5_eco_final_unrouted.odb flow/eco_reroute_route.sh $(OPENROAD); fi'
	$(eco_swap_stage)
endef

# Threshold-voltage swaps once more, for the setup that the route of the
# last stage's nets gives back, to ECO_SWAP_MARGIN_PS. On the run at
# 11efc16 the swaps of the last stage brought setup at SS from -11.3 to
# +0.2 ps, the route of its ten nets then left it at -0.0 ps, and the
# sign-off timed -0.24 ps. A swap needs no routing.
define eco_swap_stage
	@THREADS=$(ROUTE_THREADS) ECO_NAME=5_6_eco_swaps ECO_SLEW_SWAPS=0 SETUP_MARGIN_PS=$(ECO_SWAP_MARGIN_PS) \
	  STAGE_INPUT=$(RESULTS)/5_5_eco_final.odb $(STAGE) eco_swaps \
	  --inputs flow/eco.tcl flow/eco_apply.py flow/extract.tcl $(LOAD) $(SDC) $(RESULTS)/5_5_eco_final.odb \
	  --settings $(ECO_SETTINGS) ECO_SWAP_MARGIN_PS --outputs $(RESULTS)/5_6_eco_swaps.odb -- \
	  bash -c '$(OPENROAD) flow/eco.tcl && $(OPENROAD_PYTHON) flow/eco_apply.py'
	$(if $(filter 1,$(ECO_PATHS)),$(eco_paths_stage))
endef

# Clock-gate enable copies and a repair with a margin on the routed
# database after the swaps, with only the changed nets routed again
# (flow/eco_paths.tcl), in two passes, the second on the routes of the
# first; then the swaps and slew fixes of the last ECO stage and the swaps
# once more (ECO_PATHS=0 leaves them out). Markers that the route before a
# pass left name nets that it routes again. On the run at e2497cd the route
# of the first pass's 313 nets left three loads of one buffer at up to
# 73.7 ps, and a buffer that the slew fix then put into that net cost 17.5
# ps of setup, which the second pass's repair weighs.
ECO_PATHS ?= 1
export ECO_PATHS_MARKERS = $(REPORTS_DIR)/5_5_eco_final_reroute_drc.rpt
define eco_paths_stage
	@THREADS=$(ROUTE_THREADS) ECO_NAME=5_7_eco_paths STAGE_INPUT=$(RESULTS)/5_6_eco_swaps.odb $(STAGE) eco_paths \
	  --inputs flow/eco_paths.tcl flow/repair.tcl flow/extract.tcl $(LOAD) $(SDC) $(RESULTS)/5_6_eco_swaps.odb $(ECO_PATHS_MARKERS) \
	  --settings $(ECO_SETTINGS) MACRO_HALO ECO_MAX_NETS ECO_PATHS_SETUP_MARGIN_PS ECO_PATHS_SLEW_MARGIN_PCT \
	    ECO_GATE_CONE_RADIUS_UM ECO_GATE_CONE_DEPTH ECO_PATHS_MARKERS ECO_PATHS_SKEW_BELOW_PS ECO_PATHS_SKEW_PS ECO_PATHS_SKEW_LIMIT \
	    CTS_DELAY_BUFFER --outputs $(RESULTS)/5_7_eco_paths_changes.txt -- \
	  $(OPENROAD) flow/eco_paths.tcl
	@THREADS=$(ROUTE_THREADS) ECO_NAME=5_7_eco_paths STAGE_INPUT=$(RESULTS)/5_6_eco_swaps.odb $(STAGE) eco_paths_route \
	  --inputs flow/eco_paths_apply.tcl flow/eco_apply.py flow/eco_reroute_route.sh flow/eco_reroute_route.tcl flow/eco_rip_pin.tcl \
	    flow/repair.tcl flow/extract.tcl $(LOAD) $(SDC) $(RESULTS)/5_6_eco_swaps.odb $(RESULTS)/5_7_eco_paths_changes.txt \
	  --settings $(ECO_SETTINGS) ECO_RIP_LIMIT --outputs $(RESULTS)/5_7_eco_paths.odb -- \
	  bash -c '$(OPENROAD) flow/eco_paths_apply.tcl && \
	    ECO_NAME=5_7_eco_paths_vt STAGE_INPUT=$(RESULTS)/5_7_eco_paths_unrouted.odb $(OPENROAD_PYTHON) flow/eco_apply.py && \
	    STAGE_INPUT=$(RESULTS)/5_7_eco_paths_vt.odb flow/eco_reroute_route.sh $(OPENROAD)'
	@THREADS=$(ROUTE_THREADS) ECO_NAME=5_8_eco_paths2 STAGE_INPUT=$(RESULTS)/5_7_eco_paths.odb \
	  ECO_PATHS_MARKERS=$(REPORTS_DIR)/5_7_eco_paths_reroute_drc.rpt ECO_PATHS_SKEW_BELOW_PS=$(ECO_PATHS2_SKEW_BELOW_PS) \
	  HOLD_MARGIN_PS=$(ECO_PATHS2_HOLD_MARGIN_PS) $(STAGE) eco_paths2 \
	  --inputs flow/eco_paths.tcl flow/repair.tcl flow/extract.tcl $(LOAD) $(SDC) $(RESULTS)/5_7_eco_paths.odb $(REPORTS_DIR)/5_7_eco_paths_reroute_drc.rpt \
	  --settings $(ECO_SETTINGS) MACRO_HALO ECO_MAX_NETS ECO_PATHS_SETUP_MARGIN_PS ECO_PATHS_SLEW_MARGIN_PCT \
	    ECO_GATE_CONE_RADIUS_UM ECO_GATE_CONE_DEPTH ECO_PATHS_MARKERS ECO_PATHS_SKEW_BELOW_PS ECO_PATHS_SKEW_PS ECO_PATHS_SKEW_LIMIT \
	    CTS_DELAY_BUFFER --outputs $(RESULTS)/5_8_eco_paths2_changes.txt -- \
	  $(OPENROAD) flow/eco_paths.tcl
	@THREADS=$(ROUTE_THREADS) ECO_NAME=5_8_eco_paths2 STAGE_INPUT=$(RESULTS)/5_7_eco_paths.odb $(STAGE) eco_paths2_route \
	  --inputs flow/eco_paths_apply.tcl flow/eco_apply.py flow/eco_reroute_route.sh flow/eco_reroute_route.tcl flow/eco_rip_pin.tcl \
	    flow/repair.tcl flow/extract.tcl $(LOAD) $(SDC) $(RESULTS)/5_7_eco_paths.odb $(RESULTS)/5_8_eco_paths2_changes.txt \
	  --settings $(ECO_SETTINGS) ECO_RIP_LIMIT --outputs $(RESULTS)/5_8_eco_paths2.odb -- \
	  bash -c '$(OPENROAD) flow/eco_paths_apply.tcl && \
	    ECO_NAME=5_8_eco_paths2_vt STAGE_INPUT=$(RESULTS)/5_8_eco_paths2_unrouted.odb $(OPENROAD_PYTHON) flow/eco_apply.py && \
	    STAGE_INPUT=$(RESULTS)/5_8_eco_paths2_vt.odb flow/eco_reroute_route.sh $(OPENROAD)'
	@THREADS=$(ROUTE_THREADS) ECO_NAME=5_9_eco_paths_final ECO_SLEW_SWAPS=1 STAGE_INPUT=$(RESULTS)/5_8_eco_paths2.odb \
	  $(STAGE) eco_paths_final \
	  --inputs flow/eco_last.tcl flow/eco.tcl flow/eco_apply.py flow/eco_reroute.tcl flow/eco_reroute_route.sh flow/eco_reroute_route.tcl \
	    flow/eco_rip_pin.tcl flow/repair.tcl flow/extract.tcl $(LOAD) $(SDC) $(RESULTS)/5_8_eco_paths2.odb \
	  --settings $(ECO_SETTINGS) MACRO_HALO ECO_RIP_LIMIT --outputs $(RESULTS)/5_9_eco_paths_final.odb -- \
	  bash -c '$(OPENROAD) flow/eco_last.tcl && $(OPENROAD_PYTHON) flow/eco_apply.py && \
	    STAGE_INPUT=$(RESULTS)/5_9_eco_paths_final.odb $(OPENROAD) flow/eco_reroute.tcl && \
	    if [ -f $(RESULTS)/5_9_eco_paths_final_unrouted.odb ]; then \
	      STAGE_INPUT=$(RESULTS)/5_9_eco_paths_final_unrouted.odb flow/eco_reroute_route.sh $(OPENROAD); fi'
	@THREADS=$(ROUTE_THREADS) ECO_NAME=5_10_eco_paths_swaps ECO_SLEW_SWAPS=0 SETUP_MARGIN_PS=$(ECO_SWAP_MARGIN_PS) \
	  STAGE_INPUT=$(RESULTS)/5_9_eco_paths_final.odb $(STAGE) eco_paths_swaps \
	  --inputs flow/eco_last.tcl flow/eco.tcl flow/eco_apply.py flow/extract.tcl $(LOAD) $(SDC) $(RESULTS)/5_9_eco_paths_final.odb \
	  --settings $(ECO_SETTINGS) ECO_SWAP_MARGIN_PS --outputs $(RESULTS)/5_10_eco_paths_swaps.odb -- \
	  bash -c '$(OPENROAD) flow/eco_last.tcl && $(OPENROAD_PYTHON) flow/eco_apply.py'
endef

# The final stage takes the ECO's database with ECO=1, or the routed one.
ROUTED = $(RESULTS)/$(if $(filter 1,$(ECO)),$(if $(filter 1,$(ECO_REPAIR)),$(if $(filter 1,$(ECO_PATHS)),5_10_eco_paths_swaps.odb,5_6_eco_swaps.odb),5_3_eco.odb),5_2_route.odb)

# fill, the final database, DEF, netlist and constraints, then the GDS
define final_stages
	@STAGE_INPUT=$(ROUTED) $(STAGE) final \
	  --inputs flow/final.tcl $(LOAD) $(SDC) $(ROUTED) --settings $(FINAL_SETTINGS) \
	  --outputs $(RESULTS)/6_final.odb $(RESULTS)/6_final.def $(RESULTS)/6_final.v $(RESULTS)/6_final.sdc \
	  -- $(OPENROAD) flow/final.tcl
	@$(STAGE) gds --inputs flow/stream_gds.py $(RESULTS)/6_final.def --settings $(GDS_SETTINGS) \
	  --outputs $(RESULTS)/6_final.gds -- klayout -zz -r flow/stream_gds.py \
	    -rd def_file=$(RESULTS)/6_final.def -rd gds_files="$(CELL_GDS)" -rd gds_out=$(RESULTS)/6_final.gds
endef

.PHONY: cts grt route final gds do-cts do-grt do-route do-eco do-eco-repair do-eco-final do-eco-paths do-final
grt: cts
	$(grt_stages)
do-grt:
	$(grt_stages)
cts: place
	$(cts_stages)
do-cts:
	$(cts_stages)
route: cts
	$(route_stages)
do-route:
	$(route_stages)
do-eco:
	$(eco_stage)
do-eco-repair:
	$(eco_repair_stage)
do-eco-final:
	$(eco_final_stage)
do-eco-paths:
	$(eco_paths_stage)
final: route
	$(final_stages)
do-final:
	$(final_stages)
gds: final

# hand-off views of the final database: LEF abstract, netlists, Liberty and
# SPEF at each corner, the SDC of each mode, and the clock trunk shares.
# VIEW_INPUT=$(RESULTS)/3_place.odb VIEWS_DIR=... writes them from the
# placement, with ideal clocks and placement estimates, to try the scripts.
VIEW_INPUT ?= $(RESULTS)/6_final.odb
export VIEWS_DIR ?= $(RESULTS)
VIEW_CORNERS = slow typical fast
VIEW_MODES = func shift
VIEWS = $(VIEWS_DIR)/l1d.lef $(VIEWS_DIR)/l1d.v $(VIEWS_DIR)/l1d_pg.v \
        $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/l1d_$(corner).lib $(VIEWS_DIR)/l1d_$(corner).spef) \
        $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/l1d_$(mode).sdc) $(VIEWS_DIR)/l1d_trunk.txt
VIEW_SETTINGS = $(KIT_SETTINGS) TYPICAL_LIBS DRIVER_LIB_TYPICAL SDC_FUNC VIEW CORNERS VIEW_SDC VIEW_MODE VIEWS_DIR

.PHONY: views do-views
views: final
	$(MAKE) do-views
do-views: $(VIEWS)

$(VIEWS_DIR)/l1d.lef: $(VIEW_INPUT) flow/write_views.tcl
	@VIEW=lef STAGE_INPUT=$< $(STAGE) view_lef --inputs flow/write_views.tcl $(LOAD) $< --settings $(VIEW_SETTINGS) \
	  --outputs $@ -- $(OPENROAD) flow/write_views.tcl
$(VIEWS_DIR)/l1d.v $(VIEWS_DIR)/l1d_pg.v &: $(VIEW_INPUT) flow/write_views.tcl
	@VIEW=netlist STAGE_INPUT=$< $(STAGE) view_netlist --inputs flow/write_views.tcl $(LOAD) $< --settings $(VIEW_SETTINGS) \
	  --outputs $(VIEWS_DIR)/l1d.v $(VIEWS_DIR)/l1d_pg.v -- $(OPENROAD) flow/write_views.tcl

# one corner a session, since with several loaded the fast view gets the slow clock-to-output
$(VIEWS_DIR)/l1d_%.lib $(VIEWS_DIR)/l1d_%.spef: $(VIEW_INPUT) flow/write_views.tcl
	@VIEW=lib CORNERS=$* STAGE_INPUT=$< $(STAGE) view_lib_$* --inputs flow/write_views.tcl flow/extract.tcl $(LOAD) $(SDC) $< \
	  --settings $(VIEW_SETTINGS) --outputs $(VIEWS_DIR)/l1d_$*.lib $(VIEWS_DIR)/l1d_$*.spef -- $(OPENROAD) flow/write_views.tcl
$(VIEWS_DIR)/l1d_%.sdc: $(VIEW_INPUT) flow/write_views.tcl $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/l1d_$(corner).spef)
	@VIEW=sdc VIEW_MODE=$* VIEW_SDC=constraints/l1d_$*.sdc CORNERS="$(VIEW_CORNERS)" STAGE_INPUT=$< $(STAGE) view_sdc_$* \
	  --inputs flow/write_views.tcl $(LOAD) $(SDC) $< $(filter %.spef,$^) --settings $(VIEW_SETTINGS) \
	  --outputs $@ -- $(OPENROAD) flow/write_views.tcl

# The list is written whether or not every net passes; do-check-trunk judges it.
$(VIEWS_DIR)/l1d_trunk.txt: $(VIEW_INPUT) scripts/check_trunk.py
	@rm -f $@
	python3 scripts/check_trunk.py $< --min-pct $(TRUNK_SHARE_PCT) --list $@ > /dev/null || test -s $@

# Liberty views against the block's own timing at each corner
LIBERTY_CHECK = python3 scripts/check_liberty.py --database $(VIEW_INPUT)
.PHONY: do-check-liberty check-liberty-underated
do-check-liberty: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/l1d_$(corner).lib) scripts/check_liberty.py scripts/check_liberty.tcl
	@mkdir -p $(REPORTS_DIR)
	set -o pipefail; for corner in $(VIEW_CORNERS); do \
	  $(LIBERTY_CHECK) --corner $$corner --spef $(VIEWS_DIR)/l1d_$$corner.spef $(VIEWS_DIR)/l1d_$$corner.lib || exit 1; \
	done | tee $(REPORTS_DIR)/liberty.txt

# The check must refuse the model that write_timing_model gives on its own,
# which has no derates: write one at the slow corner and expect a failure.
UNDERATED_DIR = $(FLOW_DIR)/views_underated
check-liberty-underated: $(VIEW_INPUT)
	@mkdir -p $(UNDERATED_DIR) $(REPORTS_DIR)
	VIEW=lib CORNERS=slow STAGE_INPUT=$< VIEWS_DIR=$(UNDERATED_DIR) VIEW_RAW_MODEL=$(UNDERATED_DIR)/l1d_slow_underated.lib \
	  $(OPENROAD) flow/write_views.tcl > $(UNDERATED_DIR)/write_views.log 2>&1
	set -o pipefail; $(LIBERTY_CHECK) --corner slow --spef $(UNDERATED_DIR)/l1d_slow.spef \
	  $(UNDERATED_DIR)/l1d_slow_underated.lib | tee $(REPORTS_DIR)/liberty_underated.txt; \
	  status=$$?; if [ $$status -eq 1 ] && grep -q '^FAIL ' $(REPORTS_DIR)/liberty_underated.txt; then \
	    echo "underated model refused, as it must be"; else echo "underated model not refused (status $$status)"; exit 1; fi

# the project's own checks on the final layout and netlist
PORT_SKEW_INPUT ?= $(RESULTS)/6_final.odb
PORT_SKEW_SDC ?= $(SDC_FUNC)
PORT_SKEW_MAX_SLEW_PS ?= 45
SCAN_CHAIN_REPORT ?= $(REPORTS_DIR)/scan_chains.txt
MACRO_MODELS = tb/l1d_fault_pkg.sv $(wildcard tb/models/*.sv)
OWN_CHECKS = check-trunk check-vt-share check-port-skew scan-shift-sim xprop-sim
OWN_CHECKS += check-liberty

.PHONY: own-checks $(OWN_CHECKS) $(addprefix do-,$(OWN_CHECKS))
own-checks: $(OWN_CHECKS) check-floorplan check-placed
$(filter-out xprop-sim,$(OWN_CHECKS)): final
	$(MAKE) do-$@
xprop-sim: do-xprop-sim

# the same on the databases as they stand, with no stage run again
.PHONY: do-own-checks do-check-floorplan do-check-placed
do-own-checks: $(addprefix do-,$(OWN_CHECKS)) do-check-floorplan do-check-placed
do-check-floorplan:
	python3 scripts/check_floorplan.py $(RESULTS)/3_1_place_gp.odb flow/config.mk
do-check-placed:
	python3 scripts/check_floorplan.py $(RESULTS)/3_place.odb flow/config.mk --legal

do-check-trunk:
	@mkdir -p $(REPORTS_DIR)
	set -o pipefail; python3 scripts/check_trunk.py $(RESULTS)/6_final.odb --min-pct $(TRUNK_SHARE_PCT) | tee $(REPORTS_DIR)/trunk.txt
do-check-vt-share:
	@mkdir -p $(REPORTS_DIR)
	set -o pipefail; python3 scripts/check_vt_share.py $(RESULTS)/6_final.v --max-pct $(SLVT_LIMIT_PCT) | tee $(REPORTS_DIR)/vt_share.txt
do-check-port-skew:
	@mkdir -p $(REPORTS_DIR)
	set -o pipefail; STAGE_INPUT=$(PORT_SKEW_INPUT) PORT_SKEW_SDC=$(PORT_SKEW_SDC) PORT_SKEW_MAX_SLEW_PS=$(PORT_SKEW_MAX_SLEW_PS) \
	  $(OPENROAD) scripts/check_port_skew.tcl | tee $(REPORTS_DIR)/port_skew.txt
# Setup and hold slack at the macro pins by class on the routed database
# (review finding R8: where the macro clock arrival should stand). A report,
# not a check.
MACRO_PATHS_INPUT ?= $(RESULTS)/6_final.odb
.PHONY: macro-paths
macro-paths:
	@mkdir -p $(REPORTS_DIR)
	set -o pipefail; STAGE_INPUT=$(MACRO_PATHS_INPUT) MACRO_PATHS_SDC=$(SDC_FUNC) \
	  $(OPENROAD) scripts/macro_paths.tcl | tee $(REPORTS_DIR)/macro_paths.txt
# Cells that each stage adds and removes, by kind, with their area and their
# power on the sign-off's workload run. A report, not a check.
.PHONY: cell-origin
cell-origin:
	@mkdir -p $(REPORTS_DIR)
	$(OPENROAD_PYTHON) scripts/cell_origin.py $(RESULTS) $(SIGNOFF_OUT)/power/instances.tsv \
	  --output $(REPORTS_DIR)/cell_origin.rst
do-scan-shift-sim:
	@mkdir -p $(REPORTS_DIR)
	set -o pipefail; python3 scripts/scan_shift_sim.py $(RESULTS)/6_final.v $(SCAN_CHAIN_REPORT) --models $(MACRO_MODELS) \
	  --work $(FLOW_DIR)/scan_shift | tee $(REPORTS_DIR)/scan_shift.txt
do-xprop-sim:
	@mkdir -p $(REPORTS_DIR)
	set -o pipefail; python3 scripts/xprop_sim.py --work $(FLOW_DIR)/xprop | tee $(REPORTS_DIR)/xprop.txt

# Full rebuild to GDS and the views, then sign-off with the own checks beside it.
# It takes hours, so it runs outside CI. Both parts run, and either failing fails the target.
# SIGNOFF_ARGS=--record renews runs/signoff.csv, which the check 'record' compares against.
SIGNOFF_OUT ?= build/signoff_full
SIGNOFF_ARGS ?=

.PHONY: signoff
signoff: views
	$(MAKE) do-signoff

.PHONY: do-signoff
do-signoff:
	@mkdir -p $(REPORTS_DIR)
	status=0; \
	$(MAKE) -k do-own-checks > $(REPORTS_DIR)/own_checks.log 2>&1 & own=$$!; \
	signoff run signoff/l1d.toml -j 8 -D flow=$(FLOW_DIR) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) || status=1; \
	wait $$own || status=1; \
	cat $(REPORTS_DIR)/own_checks.log; \
	exit $$status
