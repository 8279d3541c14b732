# Settings for the bad floorplan case: routing up to M8, and the starting utilization moved
export CORE_UTILIZATION = 0.60
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M8
export SUPPLY_PIN_LAYER = M9
export PIN_LAYER_EAST_WEST = M4
export PIN_LAYER_NORTH_SOUTH = M5
export MACRO_HALO = 1.0
export SCAN_CHAINS = 16
export SCAN_CELLS = DFFHQNx1_ASAP7_75t_L:SDFHx1_ASAP7_75t_L
export SLVT_LIMIT_PCT = 32
