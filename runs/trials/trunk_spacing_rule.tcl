# Trial (runs/trunk_share): the trunk nets of a global-route database with the rule of twice the
# minimum spacing on M5 to M7, for the trunk pass (flow/trunk_route.tcl) on the written database
# make openroad-script SCRIPT=runs/trials/trunk_spacing_rule.tcl STAGE_INPUT=5_1_grt.odb OUTPUT_DB=...
source flow/load.tcl
set block [ord::get_db_block]
create_ndr -name clock_trunk -spacing [list M5 *2 M6 *2 M7 *2]
set count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
      assign_ndr -ndr clock_trunk -net [$net getName]
      incr count
      break
    }
  }
}
puts "rule on $count trunk nets"
write_db $::env(OUTPUT_DB)
