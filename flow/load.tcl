# Kit views and the design, read at the start of every OpenROAD stage
set_thread_count $::env(THREADS)

# layout views, or the database of the stage before
if {[file extension $::env(STAGE_INPUT)] eq ".odb"} {
  read_db $::env(STAGE_INPUT)
} else {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
}

suppress_message STA 1212

# Timing views. The RVT buffer library is read only because the
# port drivers name BUFx4_ASAP7_75t_R.
# A timing view is written with one corner loaded (CORNERS), because with
# several loaded the fast view gets the slow clock-to-output.
set corners [expr {[info exists ::env(CORNERS)] && $::env(CORNERS) ne "" ? $::env(CORNERS) : "slow fast"}]
define_corners {*}$corners
if {"slow" in $corners} {
  foreach lib [concat $::env(SLOW_LIBS) $::env(DRIVER_LIB_SLOW) $::env(MACRO_LIBS)] {
    read_liberty -corner slow $lib
  }
}
if {"fast" in $corners} {
  foreach lib [concat $::env(FAST_LIBS) $::env(DRIVER_LIB_FAST) $::env(MACRO_LIBS)] {
    read_liberty -corner fast $lib
  }
}
if {"typical" in $corners} {
  foreach lib [concat $::env(TYPICAL_LIBS) $::env(DRIVER_LIB_TYPICAL) $::env(MACRO_LIBS)] {
    read_liberty -corner typical $lib
  }
}

if {[file extension $::env(STAGE_INPUT)] ne ".odb"} {
  read_verilog $::env(STAGE_INPUT)
  link_design $::env(DESIGN_NAME)
}

# cells the repairs may not use
set_dont_use $::env(DONT_USE)
set_dont_use [get_lib_cells */*_ASAP7_75t_R]

# Parasitic estimates. Clock nets are estimated on the lowest trunk layer.
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_wire_rc -clock -layer $::env(MIN_CLOCK_TRUNK_LAYER)

if {[file extension $::env(STAGE_INPUT)] eq ".odb"} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
