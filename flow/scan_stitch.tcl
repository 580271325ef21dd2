set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Remove a constant net, with its tie cell, once nothing reads it any more.
proc drop_tie {net} {
  set ties {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match TIE* [[$inst getMaster] getName]]} {
      return 0
    }
    lappend ties $inst
  }
  if {[llength [$net getBTerms]]} {
    return 0
  }
  foreach tie $ties {
    odb::dbInst_destroy $tie
  }
  odb::dbNet_destroy $net
  return [llength $ties]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SCAN FLOPS
# Only SDFH flops join a chain, so the plain flops of the reset synchronizer can neither start nor end one.
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {![$inst isPlaced]} {
    utl::error FLW 910 "Scan stitch needs placed flops, and [$inst getName] has no location."
  }
  lappend flops [list $inst {*}[centre $inst]]
}

# CHAIN PORTS IN ORDER OF HEIGHT
set chain_count 16
set ports {}
for {set i 0} {$i < $chain_count} {incr i} {
  set box [[$block findBTerm "scan_in\[$i\]"] getBBox]
  lappend ports [list $i [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set ports [lsort -real -index 1 $ports]

# BANDS BY HEIGHT, COLUMNS WEST TO EAST
# Each band is walked up one column and down the next. Against a plain sort by x, this
# takes the vertical zigzag out of the chain wire.
set column_width [expr {round(2.0 * $dbu)}]
set flops [lsort -integer -index 2 $flops]
set base [expr {[llength $flops] / $chain_count}]
set extra [expr {[llength $flops] % $chain_count}]
set first 0
set removed 0
set lengths {}
foreach port $ports {
  set i [lindex $port 0]
  set size [expr {$base + ([llength $lengths] < $extra)}]
  set band {}
  foreach flop [lrange $flops $first [expr {$first + $size - 1}]] {
    lassign $flop inst x y
    set column [expr {$x / $column_width}]
    lappend band [list $inst $column [expr {$column % 2 ? -$y : $y}]]
  }
  incr first $size
  set band [lsort -integer -index 1 [lsort -integer -index 2 $band]]

  # Chain input, past the port buffer if there is one
  set in_term [$block findBTerm "scan_in\[$i\]"]
  set in_net [$in_term getNet]
  foreach iterm [$in_net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set in_net [[[$iterm getInst] findITerm Y] getNet]
    }
  }

  # SI from the previous stage
  set previous $in_net
  set wire 0
  set box [$in_term getBBox]
  set last_x [$box xMin]
  set last_y [$box yMin]
  foreach stage $band {
    set inst [lindex $stage 0]
    set si [$inst findITerm SI]
    set tie_net [$si getNet]
    $si disconnect
    if {$tie_net ne "NULL"} {
      incr removed [drop_tie $tie_net]
    }
    $si connect $previous

    set qn [$inst findITerm QN]
    set previous [$qn getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${i}_[$inst getName]"]
      $qn connect $previous
    }
    lassign [centre $inst] x y
    set wire [expr {$wire + abs($x - $last_x) + abs($y - $last_y)}]
    set last_x $x
    set last_y $y
  }

  # Chain output, in place of the constant that synthesis gave scan_out
  set out_term [$block findBTerm "scan_out\[$i\]"]
  set out_net [$out_term getNet]
  set driver "NULL"
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  set driver_master [expr {$driver eq "NULL" ? "nothing" : [[[$driver getInst] getMaster] getName]}]
  if {[string match BUF* $driver_master]} {
    set buffer_input [[$driver getInst] findITerm A]
    set constant [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $previous
    incr removed [drop_tie $constant]
  } elseif {[string match TIE* $driver_master]} {
    # Global placement removes the synthesized port buffer, so one goes back where the tie cell was.
    # It keeps the port load and its wire off the last flop's functional net.
    set tie [$driver getInst]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] scan_out_buffer_$i]
    $buffer setLocation {*}[$tie getLocation]
    $buffer setPlacementStatus PLACED
    odb::dbInst_destroy $tie
    incr removed
    [$buffer findITerm Y] connect $out_net
    [$buffer findITerm A] connect $previous
  } else {
    utl::error FLW 911 "scan_out\[$i\] is driven by $driver_master, not by a constant."
  }
  set box [$out_term getBBox]
  set wire [expr {$wire + abs([$box xMin] - $last_x) + abs([$box yMin] - $last_y)}]

  lappend lengths $size
  puts [format "Scan chain %2d: %d flops, %.0f um" $i $size [expr {$wire / double($dbu)}]]
}

# SDFH has only QN, so every stage inverts. scan_out[i] gives the bit that entered scan_in[i]
# one chain length of clocks earlier, inverted when that length is odd.
puts "Scan stitch: [llength $flops] flops in $chain_count chains of [tcl::mathfunc::min {*}$lengths] to\
  [tcl::mathfunc::max {*}$lengths], $removed tie cells removed"
