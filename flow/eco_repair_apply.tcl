# Applies the change order's flavour swaps (6_2_repair_swaps.txt, written by flow/eco_repair.tcl) to its spliced
# routed database with only the database loaded, so that every wire stays as routed, and writes the database that
# the flow's final report reads.
read_db $::env(RESULTS_DIR)/6_1_spliced.odb
set db [ord::get_db]
set block [ord::get_db_block]
set count 0
set in [open $::env(RESULTS_DIR)/6_2_repair_swaps.txt]
while {[gets $in line] >= 0} {
  # Names hold backslashes before brackets, so the line is split, not read as a Tcl list.
  lassign [split [string trim $line] " "] name master_name
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "ECO REPAIR: cannot swap $name to $master_name"
  }
  set before [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_(R|L|SL)$} $before {} ] ne [regsub {_ASAP7_75t_(R|L|SL)$} $master_name {}]} {
    error "ECO REPAIR: $name $before to $master_name is not a flavour swap"
  }
  if {[regexp {^(DFF|SDF|ICG)} $before]} {
    error "ECO REPAIR: $name is a register or clock gate, which the change order keeps"
  }
  if {![$inst swapMaster $master]} {
    error "ECO REPAIR: swapMaster failed on $name"
  }
  incr count
}
close $in
puts "ECO REPAIR: $count flavour swaps applied to the routed database"
write_db $::env(RESULTS_DIR)/6_1_fill.odb
