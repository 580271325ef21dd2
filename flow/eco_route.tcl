# Detailed routing of the change order, in a session with only the placed ECO database loaded.
#
# Every detailed route of the routed block with its wires in place grew past the machine's memory: the flow's own
# incremental route (34.5 GB and stopped), and one incremental pass on workers of 3 gcells (44 GB after 13 minutes
# of its first pass, stopped), since each worker copies the routed nets of its area. Here every routed net is held
# as special wiring instead: its shapes, exactly as the database draws them, become special wires that the router
# takes as fixed metal, and its own wire is detached and kept. The router then sees only the nets that the change
# order left without wires. Afterwards the special wires are removed and each held net gets its own wire back, so
# no held wire or patch is rewritten. The held nets' route guides are dropped, since they are no longer needed.
# The database is read from the DEF and guides that flow/eco_export.tcl wrote: from the .odb, the router crashed in
# writing its access points back after routing.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_eco_placed.def
read_guides $::env(RESULTS_DIR)/6_eco_placed.guide
set block [ord::get_db_block]

proc open_nets {block} {
  set open 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      incr open
    }
  }
  return $open
}
set to_route [open_nets $block]
puts "ECO route: $to_route nets without wires"

# HELD NETS
set held {}
set boxes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set itr [odb::dbWirePathItr]
  $itr begin $wire
  set path [odb::dbWirePath]
  set shape_of_path [odb::dbWirePathShape]
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $shape_of_path]} {
      set shape [odb::dbWirePathShape_shape_get $shape_of_path]
      if {[$shape isVia]} {
        set point [odb::dbWirePathShape_point_get $shape_of_path]
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr boxes
    }
  }
  $wire detach
  $net setSpecial
  # The router reads the guides of every net and stops (DRT-0218) on a special net's guides.
  $net clearGuides
  lappend held [list $net $wire]
}
puts "ECO route: [llength $held] routed nets held as $boxes special shapes"

# DETAILED ROUTE OF THE CHANGED NETS
# On the closure base the router came down to 13 violations by its 12th iteration and stayed there, since it
# cannot move held metal. Releasing the held nets named in them and routing again in the same session doubled the
# session's memory (46 GB, stopped), so the route stops after 12 iterations and what is left is reported.
set report $::env(REPORTS_DIR)/6_eco_drc.rpt
detailed_route -output_drc $report -droute_end_iter 12 -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "ECO route: $violations violations after detailed routing"

# HELD NETS BACK
foreach entry $held {
  lassign $entry net wire
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  $wire attach $net
}
set left [open_nets $block]
puts "ECO route: [llength $held] held nets restored, $left nets without wires"
if {$left > 0} {
  error "ECO route: $left nets are not routed"
}

# FILL AND SUPPLIES
# A database read from DEF has no global connection rules, so the supplies' are given here for the fill cells.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/6_1_fill.odb
if {$violations > 0} {
  error "ECO route: $violations detailed-route violations left (report 6_eco_drc.rpt); the database is written for reading"
}
