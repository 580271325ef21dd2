proc bus_bits {name first last} {
  set bits {}
  for {set i $first} {$i <= $last} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Pins evenly spaced between from and to (um along the edge), alternating over the layers.
# 0.1 um long pins meet the minimum area of M4 to M7.
proc spread_pins {pins edge layers from to} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set step [expr {($to - $from) / [llength $pins]}]
  set i 0
  foreach pin $pins {
    set along [expr {$from + ($i + 0.5) * $step}]
    set layer [lindex $layers [expr {$i % [llength $layers]}]]
    set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double($dbu)}]
    switch $edge {
      west {
        set location [list [expr {[$die xMin] / double($dbu)}] $along]
        set size [list 0.1 $width]
      }
      east {
        set location [list [expr {[$die xMax] / double($dbu)}] $along]
        set size [list 0.1 $width]
      }
      south {
        set location [list $along [expr {[$die yMin] / double($dbu)}]]
        set size [list $width 0.1]
      }
      north {
        set location [list $along [expr {[$die yMax] / double($dbu)}]]
        set size [list $width 0.1]
      }
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr i
  }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set left [expr {[$die xMin] / double($dbu)}]
set right [expr {[$die xMax] / double($dbu)}]
set bottom [expr {[$die yMin] / double($dbu)}]
set top [expr {[$die yMax] / double($dbu)}]
set middle [expr {($bottom + $top) / 2}]
set centre [expr {($left + $right) / 2}]

# WEST: INGRESS, CLOCK, RESET, NODE ID, SCAN IN
# Nothing lands beside the ECO corridor, whose M4 and M6 tracks are held for the change order.
set corridor_top [expr {[[$block getCoreArea] yMin] / double($dbu) + $::env(ECO_CORRIDOR_HEIGHT)}]
spread_pins [concat [bus_bits scan_in 0 15] scan_en [bus_bits node_id 0 15] [bus_bits in_data 0 127]] \
  west {M4 M6} [expr {$corridor_top + 2}] [expr {$middle - 1}]
spread_pins {clk rst_n} west {M6} [expr {$middle - 1}] [expr {$middle + 1}]
spread_pins [concat [bus_bits in_data 128 255] in_credit in_valid in_sop in_eop [bus_bits in_hdr 0 63]] \
  west {M4 M6} [expr {$middle + 1}] [expr {$top - 2}]

# EAST: EGRESS AND SCAN OUT
spread_pins [concat [bus_bits scan_out 0 15] [bus_bits eg_data 0 255] eg_valid eg_sop eg_eop [bus_bits eg_hdr 0 63] eg_credit] \
  east {M4 M6} [expr {$bottom + 2}] [expr {$top - 2}]

# NORTH AND SOUTH: PASS-THROUGH
# The 545 wires of each side share half the die width so that the bus stays under 70% of the vertical tracks.
set half_span [expr {($right - $left) / 4}]
spread_pins [concat pt_in_valid [bus_bits pt_in_data 0 543]] \
  north {M5 M7} [expr {$centre - $half_span}] [expr {$centre + $half_span}]
spread_pins [concat pt_out_valid [bus_bits pt_out_data 0 543]] \
  south {M5 M7} [expr {$centre - $half_span}] [expr {$centre + $half_span}]
