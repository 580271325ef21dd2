# The change order's placed database is read from DEF (from the .odb the router crashed in writing its access points
# back) and routed as a whole, every net regular, from the guides of flow/eco_export.tcl. Held special wiring hid
# spacing rules from the router (design review DR-39), and routing around the base's wires stopped with DRT-1231
# (DR-41). The nets whose routing differs are carried back into the placed database by flow/eco_splice.tcl.
set results $::env(RESULTS_DIR)
set placed 6_eco_placed
set stem 6_eco_plain
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $results/$placed.def
set block [ord::get_db_block]

# read_guides sets the global-route grid from the guides that it reads, and the router takes that grid; the grid
# that the DEF gives is put back after the guides are read (as in flow/eco_route.tcl).
set grid [$block getGCellGrid]
set xs [$grid getGridX]
set ys [$grid getGridY]

# The nets that the base's fix stage added after its global route have wires and no guides. Every net is routed
# again here, so those are guided over the box of their pins, as flow/eco_export.tcl guides new nets.
source [file dirname [info script]]/eco_guides.tcl
set in [open $results/$placed.guide]
set lines [split [read $in] "\n"]
close $in
set guided {}
set previous ""
foreach line $lines {
  if {$line eq "("} {
    dict set guided $previous 1
  }
  set previous $line
}
set out [open $results/$stem.guide w]
puts -nonewline $out [join $lines "\n"]
set added 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [dict exists $guided [$net getName]]
      || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  puts $out [$net getName]
  puts $out "("
  foreach layer [guide_layers $block] {
    puts $out "[guide_box $block $net] $layer"
  }
  puts $out ")"
  incr added
}
close $out
puts "ECO plain route: $added nets without guides guided over their pins"
read_guides $results/$stem.guide
set grid [$block getGCellGrid]
$grid resetGrid
$grid addGridPatternX [lindex $xs 0] [llength $xs] [expr {[lindex $xs 1] - [lindex $xs 0]}]
$grid addGridPatternY [lindex $ys 0] [llength $ys] [expr {[lindex $ys 1] - [lindex $ys 0]}]

# The block's routing layers, which a database read from DEF does not carry.
set tech [[$block getDb] getTech]
$block setMinRoutingLayer [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
$block setMaxRoutingLayer [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]

# WIRES REMOVED
# Every signal net loses its wires and the whole block is routed again from the guides. An incremental route on the
# base's wires stopped with DRT-1231 wherever a kept wire met a pin away from this session's access points (design
# review DR-41), on a new pin at each attempt.
set released 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr released
  }
}

proc open_nets {block} {
  set open {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      lappend open $net
    }
  }
  return $open
}

set to_route [open_nets $block]
set unguided 0
foreach net $to_route {
  if {[llength [$net getGuides]] == 0} {
    incr unguided
  }
}
set regular 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    incr regular
  }
}
puts "ECO plain route: [llength $to_route] nets without wires ($released of them released here),\
  $unguided of them without guides; $regular routed nets left"
if {$unguided > 0} {
  error "ECO plain route: $unguided nets to route have no guides, and the router would skip them"
}
if {[llength $to_route] == 0} {
  error "ECO plain route: no net to route; the placed DEF has every wire"
}

# DETAILED ROUTE
set report $::env(REPORTS_DIR)/${stem}_drc.rpt
detailed_route -output_drc $report -droute_end_iter $::env(ECO_PLAIN_END_ITER) -verbose 1
set violations [drt::detailed_route_num_drvs]
set left [open_nets $block]
puts "ECO plain route: $violations violations after detailed routing, [llength $left] nets without wires"

# The routed DEF is written and spliced even with markers left, so that the change order reaches its GDS and
# sign-off's routing check judges what remains; the count stands in this log and the markers in the report.
write_def $results/${stem}_final.def
if {[llength $left] > 0} {
  error "ECO plain route: [llength $left] nets are not routed, among them [lmap n [lrange $left 0 4] {$n getName}]"
}
if {$violations > 0} {
  puts "ECO plain route: WARNING $violations detailed-route violations left (report ${stem}_drc.rpt), for sign-off to judge"
}
