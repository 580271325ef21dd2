# Detailed routing of the change order, in a session with only the placed ECO database loaded.
#
# The flow's default search-and-repair strategy puts a 7-gcell worker on every tile of the die in its first
# iteration, and each worker copies the existing wires of its box. On the routed base a batch of those workers grew
# past the machine's memory (run record Change order on the routed base). Here the first pass is one incremental
# pass (ripup mode INCR: only nets without wires are routed, old wires are obstacles) on workers of 3 gcells, whose
# boxes hold about a fifth of the wiring each; the passes after it work only around violation markers (ripup mode
# DRC). The arguments of drt::step_dr are size, offset, maze iterations, DRC cost, marker cost, fixed-shape cost,
# marker decay, ripup mode (0 DRC, 3 INCR) and follow-guide; the repair rows are the router's own default rows 3
# to 9.
read_db $::env(RESULTS_DIR)/6_eco_placed.odb
set block [ord::get_db_block]

proc open_nets {block} {
  set open 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
        && [$net getWire] eq "NULL"} {
      incr open
    }
  }
  return $open
}
puts "ECO route: [open_nets $block] nets without wires"

detailed_route -single_step_dr -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
drt::step_dr 3 0 3 8 0 8 0.95 3 1
puts "ECO route: [drt::detailed_route_num_drvs] violations after the incremental pass"
set offsets {0 -2 -1 -3 -4 -5 -6 0 -2 -4 -1 -3 -5 -6 0 -2 -4 -1 -3 -5}
foreach offset $offsets {
  if {[drt::detailed_route_num_drvs] == 0} {
    break
  }
  drt::step_dr 7 $offset 8 8 32 16 0.95 0 0
  puts "ECO route: [drt::detailed_route_num_drvs] violations after a repair pass at offset $offset"
}
drt::step_end
set violations [drt::detailed_route_num_drvs]
puts "ECO route: $violations violations after detailed routing"
set left [open_nets $block]
puts "ECO route: $left nets without wires after detailed routing"
if {$left > 0} {
  error "ECO route: $left nets are not routed"
}

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/6_1_fill.odb
if {$violations > 0} {
  error "ECO route: $violations detailed-route violations left (report 6_eco_drc.rpt); the database is written for reading"
}
