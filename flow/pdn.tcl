# Power grid: M1 and M2 rails under M8 and M9 straps, block pins on M9

# supply connections
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and M9 straps, with stacks from the rails straight up to M9. M8
# runs parallel to the rails and would cut off every rail of the other
# supply beneath it, so the core grid has no M8.
define_pdn_grid -name core -voltage_domains CORE -pins $::env(SUPPLY_PIN_LAYER)
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 8.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
# The cut pitch keeps the V6 and V8 arrays at the deck's spacing, which
# pdngen's default arrays break.
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch {0.114 0.114}

# Over the macros, M8 straps tie the M9 straps together, and stacks join
# the macros' M4 supply pins to M9.
define_pdn_grid -name macros -macro -cells $::env(MACROS) -voltage_domains CORE \
  -halo "$::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO)"
add_pdn_stripe -grid macros -layer M8 -width 1.6 -spacing 1.6 -pitch 8.0 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch {0.114 0.114}
add_pdn_connect -grid macros -layers {M8 M9} -cut_pitch {0.114 0.114}

pdngen
