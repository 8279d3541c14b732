# Removes the wire of the net on one pin (ECO_RIP_PIN, instance/pin as the
# router names it) from the last ECO stage's database before its route, so
# that the route in flow/eco_reroute_route.tcl takes that net again.
#
# On the run at aa55982 that route stopped in its first pass with DRT-1231:
# the scan-enable pin of u_core.u_lookup.s2_wdata[18], far from every
# changed cell, had no access point while its net kept its wire, in the
# legalising session and in a fresh one, also with the access computed
# first by pin_access. With that net's wire removed the route went on.
source flow/load.tcl
set block [ord::get_db_block]
set pin $::env(ECO_RIP_PIN)
set slash [string last / $pin]
set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
if {$inst eq "NULL"} {
  error "ECO: no instance for the pin $pin"
}
set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
  error "ECO: the pin $pin is not on a net"
}
set net [$iterm getNet]
if {[$net getWire] eq "NULL"} {
  error "ECO: the net [$net getName] of $pin has no wire to remove"
}
odb::dbWire_destroy [$net getWire]
set file [open $::env(REPORTS_DIR)/$::env(ECO_NAME)_reroute.txt a]
puts $file "routed again for the access of $pin: [$net getName]"
close $file
write_db $::env(STAGE_INPUT)
