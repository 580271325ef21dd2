# Writes the placed ECO database as DEF and its route guides as a guide file, for the detailed route of the change
# order (flow/eco_route.tcl). That route runs on a database read from this DEF: on a database read from the .odb,
# the router crashed after routing, in writing its access points back (dbITerm::setAccessPoint), after 27 minutes.
read_db $::env(RESULTS_DIR)/6_eco_placed.odb
set block [ord::get_db_block]
write_def $::env(RESULTS_DIR)/6_eco_placed.def
set out [open $::env(RESULTS_DIR)/6_eco_placed.guide w]
set nets 0
set boxes 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set guides [$net getGuides]
  if {[llength $guides] == 0} {
    continue
  }
  puts $out [$net getName]
  puts $out "("
  foreach guide $guides {
    set box [$guide getBox]
    puts $out "[$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$guide getLayer] getName]"
    incr boxes
  }
  puts $out ")"
  incr nets
}
close $out
puts "ECO export: DEF and $boxes guides of $nets nets written"
