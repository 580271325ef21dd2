set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set tie_master [$db findMaster [lindex $::env(TIELO_CELL_AND_PORT) 0]]
set tie_pin [lindex $::env(TIELO_CELL_AND_PORT) 1]

# FLOPS TO SCAN FLOPS
# SDFH stores D inverted exactly as DFFHQN does, so QN keeps its polarity and the functional netlist is unchanged.
# In shift QN is the inverse of SI, so every chain inverts at each stage.
# The reset synchronizer keeps its own flops, which clear asynchronously as no scan flop can.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match DFF* $master]} {
    continue
  }
  set name [$inst getName]
  if {[string match u_reset_sync/* $name]} {
    continue
  }
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master -> drive vt]} {
    lappend kept "$name $master"
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]

  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable

  # Each SI gets its own tie cell until the chains are stitched after placement.
  set tie_net [odb::dbNet_create $block scan_tie_low_$swapped]
  set tie [odb::dbInst_create $block $tie_master scan_tie_low_$swapped]
  [$tie findITerm $tie_pin] connect $tie_net
  [$flop findITerm SI] connect $tie_net
  incr swapped
}

puts "Scan swap: $swapped flops replaced by SDFH"
if {[llength $kept]} {
  utl::error FLW 900 "Flops without a scan twin: [join $kept {, }]"
}
