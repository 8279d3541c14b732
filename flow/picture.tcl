# Outlines of the placed design's macros, cells and pins, for the picture
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set file [open $::env(PICTURE_BOXES) w]

set die [$block getDieArea]
puts $file "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match TAPCELL* [$master getName]]} {
    continue
  } elseif {[string match SDF* [$master getName]] || [string match DFF* [$master getName]]} {
    set kind flop
  } else {
    set kind cell
  }
  puts $file "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $file "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
close $file
