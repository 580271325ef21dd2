set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# COLUMN BOXES
array set column_box {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]
      || ![regexp {g_bank\\?\[\d+\\?\]\.u_bank/g_column\\?\[(\d+)\\?\]} [$inst getName] -> column]} {
    continue
  }
  set box [$inst getBBox]
  if {[info exists column_box($column)]} {
    lassign $column_box($column) left bottom right top
    set column_box($column) [list [expr {min($left, [$box xMin])}] [expr {min($bottom, [$box yMin])}] \
      [expr {max($right, [$box xMax])}] [expr {max($top, [$box yMax])}]]
  } else {
    set column_box($column) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[array size column_box] != 4} {
  utl::error FLW 920 "Lane seeding expects 4 accumulator columns, found [array size column_box]"
}

# LANE CELLS
array set lane_cells {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] || ![regexp {^g_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane]} {
    continue
  }
  lappend lane_cells($lane) $inst
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc median {values} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# SLICE BOXES
# Lanes 2p and 2p+1 share the strip west of column p, between the 2 um row halo at the back of the column to the
# west and the 7 um of halo and pin keep-out in front of column p. Slice 0 gets a strip of the same width.
set halo [expr {round(2.0 * $dbu)}]
set keep_out [expr {round(7.0 * $dbu)}]
for {set column 0} {$column < 4} {incr column} {
  lassign $column_box($column) left bottom right top
  set east [expr {$left - $keep_out}]
  if {$column > 0} {
    set west [expr {[lindex $column_box([expr {$column - 1}]) 2] + $halo}]
  } else {
    set west [expr {$east - ([lindex $column_box(2) 0] - $keep_out - [lindex $column_box(1) 2] - $halo)}]
  }

  # The lane that global placement left further south takes the south half.
  set lanes {}
  foreach lane [list [expr {2 * $column}] [expr {2 * $column + 1}]] {
    set ys [lmap inst $lane_cells($lane) {lindex [centre $inst] 1}]
    lappend lanes [list $lane [median $ys]]
  }
  set lanes [lsort -integer -index 1 $lanes]
  set middle [expr {($bottom + $top) / 2}]
  set boxes [list [list $west $bottom $east $middle] [list $west $middle $east $top]]

  # MOVE CELLS
  # Each lane keeps the order of its cells in x and in y from global placement, and a cell's rank along each axis
  # sets its place in the lane's half of the strip, so the lane fills its box evenly. Scaling the coordinates
  # instead crowded the lane's dense core into a few microns, which the legalizer then scattered.
  foreach lane_entry $lanes box $boxes {
    set lane [lindex $lane_entry 0]
    lassign $box box_left box_bottom box_right box_top
    set cells $lane_cells($lane)
    set count [llength $cells]
    set by_x {}
    set by_y {}
    foreach inst $cells {
      lassign [centre $inst] x y
      lappend by_x [list $inst $x]
      lappend by_y [list $inst $y]
    }
    array unset target
    set rank 0
    foreach entry [lsort -integer -index 1 $by_x] {
      set target([lindex $entry 0],x) [expr {$box_left + ($rank + 0.5) * ($box_right - $box_left) / $count}]
      incr rank
    }
    set rank 0
    foreach entry [lsort -integer -index 1 $by_y] {
      set target([lindex $entry 0],y) [expr {$box_bottom + ($rank + 0.5) * ($box_top - $box_bottom) / $count}]
      incr rank
    }
    foreach inst $cells {
      set master [$inst getMaster]
      set half_width [expr {[$master getWidth] / 2}]
      set half_height [expr {[$master getHeight] / 2}]
      set x [expr {round(min(max($target($inst,x), $box_left + $half_width), $box_right - $half_width))}]
      set y [expr {round(min(max($target($inst,y), $box_bottom + $half_height), $box_top - $half_height))}]
      $inst setLocation [expr {$x - $half_width}] [expr {$y - $half_height}]
    }
    puts [format "Lane %d: %d cells into x %.1f to %.1f, y %.1f to %.1f" $lane $count \
      [expr {$box_left / double($dbu)}] [expr {$box_right / double($dbu)}] \
      [expr {$box_bottom / double($dbu)}] [expr {$box_top / double($dbu)}]]
  }
}

