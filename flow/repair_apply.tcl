# Applies the repair stage's flavour swaps (5_4_repair_swaps.txt, written by flow/repair.tcl) to the routed
# database before fill, with only the database loaded, so that every wire and the router's patches stay as routed.
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
set db [ord::get_db]
set block [ord::get_db_block]
set count 0
set in [open $::env(RESULTS_DIR)/5_4_repair_swaps.txt]
while {[gets $in line] >= 0} {
  # Names hold backslashes before brackets, so the line is split, not read as a Tcl list.
  lassign [split [string trim $line] " "] name master_name
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "REPAIR: cannot swap $name to $master_name"
  }
  set before [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_(R|L|SL)$} $before {} ] ne [regsub {_ASAP7_75t_(R|L|SL)$} $master_name {}]} {
    error "REPAIR: $name $before to $master_name is not a flavour swap"
  }
  if {![$inst swapMaster $master]} {
    error "REPAIR: swapMaster failed on $name"
  }
  incr count
}
close $in
puts "REPAIR: $count flavour swaps applied to the routed database"
write_db $::env(RESULTS_DIR)/5_route.odb
