# Last fixes on the routed base, as an ECO of its own after the repair stage: the misses that the first sign-off
# of the closure route left and that flavour swaps cannot mend (runs/closure_route.rst, signoff/pending). Each
# class is found from the timing of the routed database, not from a list:
#   - hold: an endpoint under the margin at FF gets a delay cell in front of its pin;
#   - clock-pin slew: a leaf whose register clock pins are over the target at SS gives its outlying pins to the
#     nearest leaf of the same gated clock;
#   - port skew: a port register whose clock arrives too far from the mean of all port registers is moved to the
#     leaf of the same clock whose arrival lies nearest the mean;
#   - the corridor's M4 and M6 obstructions give up a strip along the south edge to the base's pt_out pin accesses.
# The session loads the repair stage's database (5_5_repair.odb, with the router's patches) and the SPEF that the
# repair extracted after its swaps, so nothing here reorders the wires. Changed cells are legalized with every
# other cell locked, the wires of every changed net are removed, and the database is written as
# 5_6_fix_placed.odb. Its nets are routed with every other net held (flow/eco_export.tcl, flow/eco_route.tcl).
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_5_repair.odb
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
# The tree stage marks clock buffers and nets dont_touch; here they may be sized and their pins moved.
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# Nets estimated from placement first, then the extracted ones read over them: a net that is changed below is
# estimated again from its new placement.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_repair_after.spef
}
set ::clock_tree_built 1
read_sdc [file normalize constraints/func.sdc]
set_propagated_clock [all_clocks]

# The resizer's master swaps are followed by the global router, which must be started. It is never ended, since
# ending it deletes the detailed wires of every net that it marked; the changed nets' wires are removed below.
global_route -start_incremental

set reroute {}
set changed {}
proc mark_inst {inst} {
  dict set ::changed [$inst getName] 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set ::reroute [$net getName] 1
    }
  }
}
proc estimate_net {name} {
  set net [sta::find_net $name]
  if {$net eq "NULL" || $net eq ""} {
    error "FIX: net $name not found by the timer"
  }
  est::estimate_parasitic_net $net
}
proc estimate_inst {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      estimate_net [$net getName]
    }
  }
}
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
proc um {value} {
  return [format %.2f [expr {$value / double($::dbu)}]]
}
# The database's instance pin of a timer's pin: the database keeps brackets in names escaped.
proc db_iterm {name} {
  return [$::block findITerm [string map {[ \\[ ] \\]} $name]]
}
# The cell that insert_buffer put in front of a load pin: the resizer makes its given name unique.
proc driver_of {iterm} {
  return [[[$iterm getNet] getFirstOutput] getInst]
}
proc captured {text} {
  sta::redirect_string_begin
  uplevel 1 $text
  return [sta::redirect_string_end]
}

# CLOCK TREE
# A leaf is a clock net driven by a buffer with register clock pins on it. Its root is the net above its chain of
# clock buffers: a clock gate's output or the clock port. Pins move only between leaves of one root.
proc is_buffer {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}
proc root_of {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      return [$net getName]
    }
    set input ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq ""} {
      return [$net getName]
    }
    set net $input
  }
  return [$net getName]
}
proc register_clock_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
      lappend pins $iterm
    }
  }
  return $pins
}
proc pin_of {iterm} {
  return [get_pins [$iterm getName /]]
}
proc leaves {} {
  set found {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]] || [llength [register_clock_pins $net]] == 0} {
      continue
    }
    dict set found [$net getName] [list [root_of $net] [center [$driver getInst]]]
  }
  return $found
}
proc leaf_arrival {net} {
  set pins [register_clock_pins $net]
  set sum 0.0
  foreach iterm $pins {
    set sum [expr {$sum + [get_property [pin_of $iterm] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}
proc move_clock_pin {iterm net} {
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  dict set ::reroute [$old getName] 1
  dict set ::reroute [$net getName] 1
  dict set ::changed [[$iterm getInst] getName] 1
  estimate_net [$old getName]
  estimate_net [$net getName]
}

# PORT REGISTERS
# As in tools/clock_report.tcl: registers captured from a data input and registers that launch to a data output.
proc port_register_pins {} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {![string match scan_* [get_name $port]] && [get_name $port] ne "rst_n"} {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {![string match scan_* [get_name $port]]} {
      lappend outputs $port
    }
  }
  set names {}
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    if {[get_property $pin lib_pin_name] eq "D"} {
      dict set names [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
    if {![get_property $pin is_port]} {
      dict set names [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  set pins {}
  foreach name [dict keys $names] {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
      error "FIX: port register $name not found in the database"
    }
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

proc report_state {label} {
  puts "FIX $label"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  puts "FIX $label: [sta::max_slew_violation_count] pins over their slew limit"
  set worst 0.0
  set at ""
  foreach name [dict keys [leaves]] {
    foreach iterm [register_clock_pins [$::block findNet $name]] {
      set slew [get_property [pin_of $iterm] slew_max]
      if {$slew > $worst} {
        set worst $slew
        set at [$iterm getName /]
      }
    }
  }
  puts [format "FIX %s: worst register clock-pin slew %.1f ps at %s" $label $worst $at]
}
report_state before

# HOLD
# Each endpoint under the margin at FF gets a delay cell in front of its pin, placed at the register. This runs
# before the clock edits and again after them, since they move arrivals. The first round's resizer edits also
# register the estimator for the database's changes: a clock pin moved before any resizer edit left the estimator
# in a state that stopped the next insert_buffer (EST-0104).
set hold_count 0
proc fix_hold {label} {
  # The endpoints are named before any edit: a path found before an edit is stale after it.
  set paths [find_timing_paths -path_delay min -slack_max $::env(FIX_HOLD_MARGIN) -group_path_count 100 \
    -endpoint_path_count 1]
  set names [lmap path_end $paths {get_full_name [$path_end pin]}]
  puts "FIX: hold, $label: [llength $names] endpoints under $::env(FIX_HOLD_MARGIN) ps"
  foreach name $names {
    set pin [get_pins $name]
    set before [get_property $pin slack_min]
    set iterm [db_iterm $name]
    if {$iterm eq "NULL"} {
      puts "FIX: hold endpoint $name is a port, left"
      continue
    }
    lassign [center [$iterm getInst]] x y
    incr ::hold_count
    insert_buffer -buffer_cell $::env(FIX_HOLD_CELL) -load_pins [list $pin] -location [list [um $x] [um $y]] \
      -buffer_name fix_hold_$::hold_count -net_name fix_hold_net_$::hold_count
    set buffer [driver_of $iterm]
    mark_inst $buffer
    estimate_inst $buffer
    puts [format "FIX: hold at %s, %.1f to %.1f ps with %s %s" $name $before [get_property $pin slack_min] \
      [$buffer getName] [[$buffer getMaster] getName]]
  }
}
fix_hold "before the clock edits"

# LEAF SPLIT
# A leaf whose outlying pins have no leaf of the same root within reach is split: its buffer is cloned onto the same
# input net, and the clone drives the pins nearer the worst pin than the buffer, from the centre of those pins. The
# moved pins keep one buffer between them and the root, as before, so their arrival moves by the wire alone. On the
# rebuilt base this was u_ccu/peers[107], the farthest of 9 sinks of a route_clk leaf 62 um from its buffer, with
# no other route_clk leaf (64.3 ps at TT in sign-off, out rebuild).
proc split_leaf {net target} {
  set buffer [[$net getFirstOutput] getInst]
  set home [center $buffer]
  set input ""
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set input [$iterm getNet]
    }
  }
  set pins [register_clock_pins $net]
  set worst_pin ""
  set worst 0.0
  foreach iterm $pins {
    set slew [get_property [pin_of $iterm] slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $iterm
    }
  }
  if {$input eq "" || $worst_pin eq "" || [llength $pins] < 2} {
    puts [format "FIX: clock leaf %s still at %.1f ps, left: no input or too few pins to split" [$net getName] $worst]
    return
  }
  set far [center [$worst_pin getInst]]
  set moved {}
  set x 0
  set y 0
  foreach iterm $pins {
    set here [center [$iterm getInst]]
    if {[distance $here $far] < [distance $here $home]} {
      lappend moved $iterm
      incr x [lindex $here 0]
      incr y [lindex $here 1]
    }
  }
  if {[llength $moved] == [llength $pins]} {
    puts [format "FIX: clock leaf %s still at %.1f ps, left: every pin lies nearer its worst pin" [$net getName] $worst]
    return
  }
  set count [llength $moved]
  set index [incr ::split_count]
  set clone [odb::dbInst_create $::block [$buffer getMaster] clkbuf_fix_split_$index]
  set split [odb::dbNet_create $::block clknet_fix_split_$index]
  $split setSigType CLOCK
  if {[$net getNonDefaultRule] ne "NULL"} {
    $split setNonDefaultRule [$net getNonDefaultRule]
  }
  foreach iterm [$clone getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $input
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $split
    }
  }
  $clone setLocation [expr {$x / $count}] [expr {$y / $count}]
  $clone setPlacementStatus PLACED
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $split
    dict set ::changed [[$iterm getInst] getName] 1
  }
  mark_inst $clone
  dict set ::reroute [$net getName] 1
  estimate_net [$input getName]
  estimate_net [$net getName]
  estimate_net [$split getName]
  set after 0.0
  foreach leaf [list $net $split] {
    foreach iterm [register_clock_pins $leaf] {
      set after [expr {max($after, [get_property [pin_of $iterm] slew_max])}]
    }
  }
  puts [format "FIX: clock leaf %s split: %d of %d pins to %s at (%s, %s) um, worst slew %.1f to %.1f ps" \
    [$net getName] $count [llength $pins] [$clone getName] [um [expr {$x / $count}]] [um [expr {$y / $count}]] \
    $worst $after]
}
set split_count 0

# CLOCK-PIN SLEW
# A pin over the target that lies further from its leaf buffer than half again the median pin moves to the
# nearest leaf of the same root within reach. Sizing a leaf buffer up and new buffers on slow data nets were tried
# and left out: each changed net is routed again among held wires, and the routed nets came out slower than they
# were (runs/fix_stage.rst).
set target $::env(FIX_CLOCK_SLEW)
set all_leaves [leaves]
set over_leaves {}
dict for {name info} $all_leaves {
  foreach iterm [register_clock_pins [$block findNet $name]] {
    if {[get_property [pin_of $iterm] slew_max] > $target} {
      dict set over_leaves $name 1
      break
    }
  }
}
puts "FIX: [dict size $over_leaves] clock leaves with register clock pins over $target ps"
foreach name [dict keys $over_leaves] {
  set net [$block findNet $name]
  lassign [dict get $all_leaves $name] root home
  set pins [register_clock_pins $net]
  set spans [lsort -integer [lmap iterm $pins {distance [center [$iterm getInst]] $home}]]
  set median [lindex $spans [expr {[llength $spans] / 2}]]
  foreach iterm $pins {
    set here [center [$iterm getInst]]
    if {[get_property [pin_of $iterm] slew_max] <= $target || [distance $here $home] <= 1.5 * $median} {
      continue
    }
    set best ""
    set best_distance [expr {round($::env(FIX_CLOCK_REACH) * $dbu)}]
    dict for {other info} $all_leaves {
      lassign $info other_root other_home
      if {$other eq $name || $other_root ne $root} {
        continue
      }
      if {[distance $here $other_home] < $best_distance} {
        set best $other
        set best_distance [distance $here $other_home]
      }
    }
    if {$best eq ""} {
      continue
    }
    set slew_before [get_property [pin_of $iterm] slew_max]
    set arrival_before [get_property [pin_of $iterm] arrival_max_rise]
    move_clock_pin $iterm [$block findNet $best]
    puts [format "FIX: clock pin %s from %s to %s, slew %.1f to %.1f ps, arrival %.1f to %.1f ps" [$iterm getName /] \
      $name $best $slew_before [get_property [pin_of $iterm] slew_max] $arrival_before \
      [get_property [pin_of $iterm] arrival_max_rise]]
  }
  set worst 0.0
  foreach iterm [register_clock_pins $net] {
    set worst [expr {max($worst, [get_property [pin_of $iterm] slew_max])}]
  }
  if {$worst > $target} {
    split_leaf $net $target
  }
}

# PORT SKEW
set pins [port_register_pins]
set sum 0.0
foreach iterm $pins {
  set sum [expr {$sum + [get_property [pin_of $iterm] arrival_max_rise]}]
}
set mean [expr {$sum / [llength $pins]}]
puts [format "FIX: %d port registers, mean clock arrival %.1f ps at the slow corner" [llength $pins] $mean]
set all_leaves [leaves]
foreach iterm $pins {
  set arrival [get_property [pin_of $iterm] arrival_max_rise]
  if {abs($arrival - $mean) <= $::env(FIX_PORT_SKEW)} {
    continue
  }
  set net [$iterm getNet]
  if {![dict exists $all_leaves [$net getName]]} {
    puts "FIX: port register [$iterm getName /] is $arrival ps, not on a leaf, left"
    continue
  }
  set root [lindex [dict get $all_leaves [$net getName]] 0]
  set here [center [$iterm getInst]]
  set from [$net getName]
  # Leaves of the same root within reach, nearest the mean first. A move is kept if the pin's arrival comes within
  # the limit and its clock-pin slew stays under the target.
  set candidates {}
  dict for {other info} $all_leaves {
    lassign $info other_root other_home
    if {$other eq $from || $other_root ne $root
        || [distance $here $other_home] > round($::env(FIX_PORT_REACH) * $dbu)} {
      continue
    }
    set offset [expr {abs([leaf_arrival [$block findNet $other]] - $mean)}]
    if {$offset < abs($arrival - $mean)} {
      lappend candidates [list $other $offset]
    }
  }
  set kept ""
  set reroute_before $reroute
  foreach candidate [lsort -real -index 1 $candidates] {
    set other [lindex $candidate 0]
    move_clock_pin $iterm [$block findNet $other]
    set new_arrival [get_property [pin_of $iterm] arrival_max_rise]
    set new_slew [get_property [pin_of $iterm] slew_max]
    puts [format "FIX: port register %s on %s: arrival %.1f ps (mean %.1f), clock-pin slew %.1f ps" \
      [$iterm getName /] $other $new_arrival $mean $new_slew]
    if {abs($new_arrival - $mean) <= $::env(FIX_PORT_SKEW) && $new_slew <= $target} {
      set kept $other
      break
    }
    move_clock_pin $iterm [$block findNet $from]
  }
  # A leaf that was tried and given back keeps its wires.
  set reroute $reroute_before
  if {$kept ne ""} {
    dict set reroute $from 1
    dict set reroute $kept 1
  }
  if {$kept eq ""} {
    puts [format "FIX: port register %s at %.1f ps (mean %.1f), no leaf of its root within reach brings it within %s ps" \
      [$iterm getName /] $arrival $mean $::env(FIX_PORT_SKEW)]
    continue
  }
  puts [format "FIX: port register %s from %s to %s, arrival %.1f to %.1f ps" [$iterm getName /] $from $kept \
    $arrival [get_property [pin_of $iterm] arrival_max_rise]]
}

# With no resizer edit before them (no hold endpoint in the first round), the clock edits above left the estimator
# in a state that stopped the next insert_buffer (EST-0104, second rebuild). The parasitics are then set up again as
# at the start: placement estimates, the repair's extracted SPEF over them, and each changed net estimated anew.
if {$hold_count == 0 && [dict size $reroute] > 0} {
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_4_repair_after.spef
  }
  foreach name [dict keys $reroute] {
    if {[$block findNet $name] ne "NULL"} {
      estimate_net $name
    }
  }
}
fix_hold "after the clock edits"

report_state "after the edits, changed nets estimated from placement"

# The parts of box a outside the boxes cut, as rectangles: slabs between the x edges, and the free spans of each.
proc subtract {a cuts} {
  lassign $a ax0 ay0 ax1 ay1
  set xs [list $ax0 $ax1]
  foreach cut $cuts {
    lassign $cut x0 y0 x1 y1
    foreach x [list $x0 $x1] {
      if {$x > $ax0 && $x < $ax1} {
        lappend xs $x
      }
    }
  }
  set xs [lsort -integer -unique $xs]
  set pieces {}
  for {set i 0} {$i + 1 < [llength $xs]} {incr i} {
    set sx0 [lindex $xs $i]
    set sx1 [lindex $xs [expr {$i + 1}]]
    set spans {}
    foreach cut $cuts {
      lassign $cut x0 y0 x1 y1
      if {$x0 < $sx1 && $x1 > $sx0} {
        lappend spans [list [expr {max($y0, $ay0)}] [expr {min($y1, $ay1)}]]
      }
    }
    set y $ay0
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span y0 y1
      if {$y0 > $y} {
        lappend pieces [list $sx0 $y $sx1 $y0]
      }
      set y [expr {max($y, $y1)}]
    }
    if {$y < $ay1} {
      lappend pieces [list $sx0 $y $sx1 $ay1]
    }
  }
  return $pieces
}

# CORRIDOR STRIP
# The corridor's obstructions hold M4 and M6 tracks for the change order and are not drawn in the GDS. The base's
# pt_out pins lie under them at the south edge, and the router drew each pin's access through them (204 shorts in
# the closure route's sign-off, all within 2.3 um of the edge). Notches around the accesses left the obstruction's
# edges within the spacing rules of a pin access routed again (14 spacing and end-of-line markers on one net), so
# the obstructions give up a strip along the south edge over the span of the pt_out pins instead, FIX_CORRIDOR_STRIP
# high and 2 um wider on each side. The change order removes the obstructions before it routes, and the corridor
# check counts the tracks clear of metal over the band of the floorplan's obstructions.
set pt_x0 {}
foreach bterm [$block getBTerms] {
  if {![string match pt_out_* [$bterm getName]]} {
    continue
  }
  set box [$bterm getBBox]
  if {$pt_x0 eq ""} {
    set pt_x0 [$box xMin]
    set pt_x1 [$box xMax]
  }
  set pt_x0 [expr {min($pt_x0, [$box xMin])}]
  set pt_x1 [expr {max($pt_x1, [$box xMax])}]
}
set strip [list [expr {$pt_x0 - 2 * $dbu}] [[$block getDieArea] yMin] [expr {$pt_x1 + 2 * $dbu}] \
  [expr {[[$block getDieArea] yMin] + round($::env(FIX_CORRIDOR_STRIP) * $dbu)}]]
set notched 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [$box getTechLayer]
  if {[$layer getName] ni {M4 M6}} {
    continue
  }
  lassign $strip x0 y0 x1 y1
  if {[$box xMin] >= $x1 || [$box xMax] <= $x0 || [$box yMin] >= $y1 || [$box yMax] <= $y0} {
    continue
  }
  set pieces [subtract [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [list $strip]]
  odb::dbObstruction_destroy $obstruction
  foreach piece $pieces {
    lassign $piece px0 py0 px1 py1
    odb::dbObstruction_create $block $layer $px0 $py0 $px1 $py1
  }
  incr notched
  puts [format "FIX: %s obstruction gives up x %s to %s um, y %s to %s um, in %d pieces" [$layer getName] \
    [um $x0] [um $x1] [um $y0] [um $y1] [llength $pieces]]
}
foreach port $::env(FIX_REROUTE_PORTS) {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "FIX: port $port to route again is not in the database"
  }
  dict set reroute [[$bterm getNet] getName] 1
}

# LEGALIZATION
# Fill is removed and placed again after routing. Every unchanged cell is locked for the legalizer.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set before_place {}
foreach name [dict keys $changed] {
  dict set before_place $name [[$block findInst $name] getLocation]
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
dict for {name location} $before_place {
  set inst [$block findInst $name]
  if {[$inst getLocation] ne $location} {
    mark_inst $inst
  }
}

# ROUTES TO REDO
foreach name [dict keys $reroute] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
puts "FIX: [dict size $changed] instances changed, [dict size $reroute] nets to route again, $notched obstructions cut"
write_db $::env(RESULTS_DIR)/5_6_fix_placed.odb
# With nothing changed, the recipe keeps the repair's routed database and routes nothing.
set out [open $::env(RESULTS_DIR)/5_6_fix_changes.txt w]
puts $out [expr {[dict size $changed] + [dict size $reroute]}]
close $out
