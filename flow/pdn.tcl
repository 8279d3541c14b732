# Power grid: M1 and M2 rails under M9 straps, block pins on M9

# supply connections
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and M9 straps, with stacks from the rails straight up to M9. M8
# runs parallel to the rails and would cut off every rail of the other
# supply beneath it, so the grid has no M8.
define_pdn_grid -name core -voltage_domains CORE -pins $::env(SUPPLY_PIN_LAYER)
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 8.0 -offset 2.0

# Each stack is two cuts wide. Stacks as wide as the 1.6 um strap put a
# landing pad across it on every layer at every rail of its supply, so no
# upright track of M3, M5 or M7 passed under a strap (40% of them), the
# 1.5 um M7 pads broke M7.W.2 and 0.48 um M5 pads broke M5.W.3. A rail
# carries about 10 uA into each stack, so two cuts a layer are plenty.
# The cut pitch keeps the arrays at the deck's spacing, which pdngen's
# default arrays break.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch {0.114 0.114} -max_columns 2

# Over the macros, stacks join their M4 supply pins to the M9 straps. M8
# straps there put their V8 arrays against the stacks' V8 cuts (V8.S.1-2,
# V8.W.1), and the M9 straps are tied together through the rails and the
# macros' own pins.
define_pdn_grid -name macros -macro -cells $::env(MACROS) -voltage_domains CORE \
  -halo "$::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO)"
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch {0.114 0.114} -max_columns 2

pdngen
