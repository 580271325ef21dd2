# INPUTS
foreach name {CLOCK_DB CLOCK_SDC CLOCK_LIBS CLOCK_CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL  $name is not set"
    exit 1
  }
}

foreach lib $::env(CLOCK_LIBS) {
  if {[catch {read_liberty $lib} message]} {
    puts "FAIL  cannot read $lib: $message"
    exit 1
  }
}
if {[catch {read_db $::env(CLOCK_DB)} message]} {
  puts "FAIL  cannot read $::env(CLOCK_DB): $message"
  exit 1
}
if {[catch {read_sdc $::env(CLOCK_SDC)} message]} {
  puts "FAIL  cannot read $::env(CLOCK_SDC): $message"
  exit 1
}

# PARASITICS
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  set parasitics "from $::env(CLOCK_SPEF)"
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# Insertion delay and skew are reported for the tree itself, so the SDC's OCV derates are taken off.
unset_timing_derate
set_propagated_clock [all_clocks]

set clock [lindex [all_clocks] 0]
set clock_name [get_name $clock]
set period [get_property $clock period]
set root_port [get_full_name [lindex [$clock sources] 0]]
set root_net [[[ord::get_db_block] findBTerm $root_port] getNet]

# PORT REGISTERS AND MACROS
# Scan ports and the reset are left out: scan_en reaches every flop and rst_n only the synchronizer.
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  set name [get_name $port]
  if {![string match scan_* $name] && $name ne "rst_n"} {
    lappend data_inputs $port
  }
}
set data_outputs {}
foreach port [all_outputs] {
  if {![string match scan_* [get_name $port]]} {
    lappend data_outputs $port
  }
}

set registers [all_registers -edge_triggered -cells]
set register_names {}
foreach cell $registers {
  dict set register_names [get_full_name $cell] 1
}

set input_ends {}
foreach pin [get_fanout -from $data_inputs -endpoints_only -flat] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $pin lib_pin_name] eq "D" && [dict exists $register_names [get_full_name $cell]]} {
    lappend input_ends $pin
  }
}

set output_cells {}
foreach start [get_fanin -to $data_outputs -startpoints_only -flat] {
  if {[get_property $start is_port]} {
    continue
  }
  set name [get_full_name [get_cells -of_objects $start]]
  if {[dict exists $register_names $name]} {
    dict set output_cells $name 1
  }
}
set output_ends {}
foreach name [dict keys $output_cells] {
  lappend output_ends [get_pins -of_objects [get_cells $name] -filter "lib_pin_name==D"]
}

set macro_ends {}
set macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set cell [get_cells [$inst getName]]
  foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
    if {[get_property $pin is_clock]} {
      lappend macro_clock_pins [get_full_name $pin]
    } else {
      lappend macro_ends $pin
    }
  }
}

# CLOCK ARRIVAL AT EACH CAPTURING PIN
# The capture clock delay of the worst path into a pin is the insertion delay at its register or macro clock pin.
proc arrivals {ends} {
  set found {}
  if {[llength $ends] == 0} {
    return $found
  }
  set paths [find_timing_paths -to $ends -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint]
  foreach path_end $paths {
    set clock_path [$path_end target_clk_path]
    if {$clock_path eq "NULL" || $clock_path eq ""} {
      continue
    }
    dict set found [get_full_name [$clock_path pin]] [sta::time_sta_ui [$path_end target_clk_delay]]
  }
  return $found
}

set input_arrivals [arrivals $input_ends]
set output_arrivals [arrivals $output_ends]
set macro_arrivals [arrivals $macro_ends]
set port_arrivals [dict merge $input_arrivals $output_arrivals]

# REPORT
set corner $::env(CLOCK_CORNER)
set failures 0
puts "corner $corner, clock $clock_name, period [format %.0f $period] ps, propagated, derates off,\
parasitics $parasitics"

set tree_sinks 0
foreach iterm [$root_net getITerms] {
  set pin [get_pins [$iterm getName]]
  if {[get_property $pin is_register_clock]} {
    incr tree_sinks
  }
}
if {$tree_sinks > 0} {
  puts "FAIL  no clock tree: register or macro clock pins on net [$root_net getName] of port $root_port: $tree_sinks"
  incr failures
}

puts [format "%-24s %6s %8s %8s %8s %8s %10s" group pins min mean max skew "worst off"]
proc summary {label arrivals} {
  set values [dict values $arrivals]
  if {[llength $values] == 0} {
    puts [format "%-24s %6d" $label 0]
    return
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set off [expr {max($high - $mean, $mean - $low)}]
  puts [format "%-24s %6d %8.1f %8.1f %8.1f %8.1f %10.1f" $label [llength $values] $low $mean $high \
    [expr {$high - $low}] $off]
}
summary "input port registers" $input_arrivals
summary "output port registers" $output_arrivals
summary "port registers" $port_arrivals
summary "macro clock pins" $macro_arrivals
puts "(ps; skew is max - min, worst off is the largest distance from the group's mean)"

set port_values [dict values $port_arrivals]
if {[llength $port_values]} {
  set port_mean [expr {[tcl::mathop::+ {*}$port_values] / [llength $port_values]}]
  puts "macro clock pins against the port-register mean of [format %.1f $port_mean] ps"
  foreach pin [lsort $macro_clock_pins] {
    if {[dict exists $macro_arrivals $pin]} {
      set value [dict get $macro_arrivals $pin]
      puts [format "  %-60s %8.1f %+8.1f" $pin $value [expr {$value - $port_mean}]]
    }
  }
}

# Every group must be measured in full, or the figures above leave pins out.
set register_count [expr {[llength $input_ends] + [llength $output_ends]}]
foreach {label ends measured} [list \
    "input port registers" $input_ends $input_arrivals \
    "output port registers" $output_ends $output_arrivals] {
  if {[llength $ends] == 0} {
    puts "FAIL  no $label found"
    incr failures
  } elseif {[dict size $measured] < [llength $ends]} {
    puts "FAIL  $label: [dict size $measured] of [llength $ends] measured"
    incr failures
  }
}
foreach pin $macro_clock_pins {
  if {![dict exists $macro_arrivals $pin]} {
    puts "FAIL  macro clock pin $pin not measured"
    incr failures
  }
}
if {[llength $macro_clock_pins] == 0} {
  puts "FAIL  no macro clock pin found"
  incr failures
}

if {$failures} {
  puts "clock report for $corner incomplete, failed checks: $failures"
  exit 1
}
puts "clock report for $corner complete: $register_count port registers, [llength $macro_clock_pins] macro clock pins"
