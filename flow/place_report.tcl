source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Sign-off's functional mode, with ideal clocks before the tree.
source constraints/func.sdc
estimate_parasitics -placement

# CONGESTION FROM A GLOBAL ROUTE OF THE PLACED CELLS
# Only -verbose prints the router's overflow table.
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -verbose -congestion_report_file $::env(REPORTS_DIR)/3_place_congestion.rpt

set report $::env(REPORTS_DIR)/3_place_signoff_func.rpt
set block [ord::get_db_block]

# CELLS
array set count {all 0 flop 0 clock_gate 0 buffer 0 tie 0 tap 0 macro 0 L 0 R 0 SL 0}
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    incr count(macro)
    continue
  }
  if {[string match TAPCELL* $name]} {
    incr count(tap)
    continue
  }
  incr count(all)
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
  regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt
  incr count($vt)
  switch -glob $name {
    SDF* - DFF* {incr count(flop)}
    ICG* {incr count(clock_gate)}
    BUF* - HB* {incr count(buffer)}
    TIE* {incr count(tie)}
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]
set macro_area 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / 1e6}]
  }
}

set file [open $report w]
puts $file "cells $count(all) (flops $count(flop), clock gates $count(clock_gate), buffers $count(buffer),\
 ties $count(tie)), taps $count(tap), macros $count(macro)"
puts $file [format "cell area %.0f um2, macro area %.0f um2, core %.0f um2, utilization %.1f%%" \
  $cell_area $macro_area $core_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $file [format "Vt mix: LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" \
  [expr {100.0 * $count(L) / $count(all)}] [expr {100.0 * $count(R) / $count(all)}] \
  [expr {100.0 * $count(SL) / $count(all)}]]
close $file

# SETUP AT SS
# Worst slack and TNS are taken over both corners, and setup is always worst at SS.
report_worst_slack -max >> $report
report_tns -max >> $report
report_checks -scenes slow -path_delay max -group_path_count 20 -format end >> $report
report_checks -scenes slow -path_delay max -fields {fanout cap slew} -digits 1 >> $report

# X2 ACCUMULATE LOOP
# Paths from the result registers of the lanes back into them: the one-cycle FP32 add and its operand select.
set results [get_cells -quiet {g_lane*.u_lane/result*}]
if {![llength $results]} {
  utl::error FLW 906 "No result registers found in the lanes"
}
set file [open $report a]
puts $file "\nX2 loop: [llength $results] result registers"
close $file
report_checks -scenes slow -path_delay max -from $results -to $results -digits 1 >> $report
report_checks -scenes slow -path_delay max -from $results -to $results -group_path_count 8 -format end >> $report

# HOLD, IDEAL CLOCKS
report_worst_slack -min >> $report
report_checks -scenes fast -path_delay min -group_path_count 5 -format end >> $report
