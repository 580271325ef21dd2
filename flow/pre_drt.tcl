# CORRIDOR OBSTRUCTIONS
# The M4 and M6 obstructions of the ECO corridor lie over placed cells, whose nets reach M5 and above through M4
# landings. The detailed router counts each such landing as a short against the obstruction and cannot remove it:
# after nine iterations 1,112 of 1,131 violations were of this kind, on 731 nets. The global route has already kept
# the band's tracks free, so the obstructions are removed for detailed routing, and the tracks that the routed
# wires take in the band are counted afterwards (tools/corridor_tracks.py).
set block [ord::get_db_block]
set removed 0
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] in {M4 M6}} {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
puts "Corridor: $removed M4 and M6 obstructions removed for detailed routing"
if {$removed != 2} {
  error "Corridor: expected the 2 corridor obstructions on M4 and M6, found $removed"
}
