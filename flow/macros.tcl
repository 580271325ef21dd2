set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]

# FIND MACROS
set table {}
array set accumulator {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  set cell [$master getName]
  if {$cell eq "fakeram_256x128" && [string match *u_peers_low/* $name]} {
    dict set table low $inst
  } elseif {$cell eq "fakeram_256x128" && [string match *u_peers_high/* $name]} {
    dict set table high $inst
  } elseif {$cell eq "fakeram_256x64" && [string match *u_meta/* $name]} {
    dict set table meta $inst
  } elseif {$cell eq "fakeregfile_128x64"
            && [regexp {g_bank\\?\[(\d+)\\?\]\.u_bank/g_column\\?\[(\d+)\\?\]} $name -> bank column]} {
    set accumulator($bank,$column) $inst
  } else {
    utl::error FLW 901 "Macro $name of $cell has no place in the floorplan"
  }
}
if {[dict size $table] != 3 || [array size accumulator] != 16} {
  utl::error FLW 902 "Expected 3 table and 16 accumulator macros, found [dict size $table] and [array size accumulator]"
}

# Lower-left corners go on the site and row grid of the core.
proc place_on_grid {inst x y orientation} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [expr {[$site getWidth] / double($dbu)}]
  set row_height [expr {[$site getHeight] / double($dbu)}]
  set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
  set core_bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]
  set x [expr {$core_left + floor(($x - $core_left) / $site_width + 1e-6) * $site_width}]
  set y [expr {$core_bottom + floor(($y - $core_bottom) / $row_height + 1e-6) * $row_height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

# COMMUNICATOR TABLE
# T0 and T1 stand back to back in the north-west corner, T0 with its pins west towards the ingress band and T1
# with its pins east towards the collective control unit. M hangs under T1, pins east as well.
set low [dict get $table low]
set high [dict get $table high]
set meta [dict get $table meta]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set ram_height [expr {[[$low getMaster] getHeight] / double($dbu)}]
set meta_height [expr {[[$meta getMaster] getHeight] / double($dbu)}]

# place_macro puts the M4 pins on tracks and may move a macro up by half a pitch, so each neighbour starts from the
# placed box, one site or one row clear.
place_on_grid $low [expr {$core_left + 0.10 * $core_width}] [expr {$core_top - $ram_height}] R0
set low_box [$low getBBox]
place_on_grid $high [expr {[$low_box xMax] / double($dbu) + $site_width}] [expr {[$low_box yMin] / double($dbu)}] MY
set high_box [$high getBBox]
place_on_grid $meta [expr {[$high_box xMin] / double($dbu)}] \
  [expr {[$high_box yMin] / double($dbu) - $meta_height - $row_height}] MY

# ACCUMULATOR BANKS
# Column p serves lanes 2p and 2p+1 and stands at the east side of its slice, pins west towards its lanes.
# The four banks of a column are spread evenly between the 12 um pass-through bands at the north and south edges.
set bank_master [$accumulator(0,0) getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set slices_left [expr {$core_left + 0.425 * $core_width}]
set slice_width [expr {0.12875 * $core_width}]
set banks_bottom [expr {$core_bottom + 13}]
set banks_top [expr {$core_top - 13}]
set bank_gap [expr {($banks_top - $banks_bottom - 4 * $bank_height) / 3}]
if {$bank_gap < $row_height} {
  utl::error FLW 905 "Four banks of [format %.1f $bank_height] um do not fit between the pass-through bands"
}
set bank_pitch [expr {$bank_height + $bank_gap}]
for {set column 0} {$column < 4} {incr column} {
  set x [expr {$slices_left + ($column + 1) * $slice_width - $bank_width}]
  for {set bank 0} {$bank < 4} {incr bank} {
    place_on_grid $accumulator($bank,$column) $x [expr {$banks_bottom + $bank * $bank_pitch}] R0
  }
}

# PIN EDGE KEEP-OUTS
# A soft blockage keeps global placement out of the 5 um in front of each pin edge (beyond the rows cut by the
# macro halo), and the legalizer may still put the hold buffers of the macro inputs there after the clock tree.
# No other macro may stand within 8 um of a pin edge, so pins can escape.
set halo $::env(MACRO_ROWS_HALO_X)
set macros [concat [dict values $table] [lmap key [array names accumulator] {set accumulator($key)}]]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set edge [$box xMin]
    set outward -1
  } else {
    set edge [$box xMax]
    set outward 1
  }
  set keep_out [expr {$edge + $outward * round(($halo + 5) * $dbu)}]
  set blockage [odb::dbBlockage_create $block \
    [expr {min($edge, $keep_out)}] [$box yMin] [expr {max($edge, $keep_out)}] [$box yMax]]
  $blockage setSoft

  set facing [expr {$edge + $outward * 8 * $dbu}]
  set front_left [expr {min($edge, $facing)}]
  set front_right [expr {max($edge, $facing)}]
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$other_box xMin] < $front_right && [$other_box xMax] > $front_left
        && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
      utl::error FLW 903 "[$other getName] stands within 8 um of the pins of [$inst getName]"
    }
  }
}

# ECO CORRIDOR CLEARANCE
set corridor_right [expr {round(($core_left + $core_width / 2) * $dbu)}]
set corridor_top [expr {round(($core_bottom + $::env(ECO_CORRIDOR_HEIGHT)) * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < $corridor_right && [$box yMin] < $corridor_top} {
    utl::error FLW 904 "[$inst getName] stands in the ECO corridor"
  }
}
