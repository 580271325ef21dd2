source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

set block [ord::get_db_block]
set slow [lindex $::env(CORNERS) 0]

# EXTRACTED PARASITICS
# The same SPEF stands for both corners, as in the final report and in sign-off.
proc extract {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
}

# Worst slew at the clock pins of registers at the slow corner, and the leaf buffers that drive pins over the
# target.
proc clock_leaves {target} {
  set worst 0.0
  set over {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$iterm isInputSignal] || ![$master isSequential] || [$master isBlock]
          || [string match ICG* [$master getName]]} {
        continue
      }
      set pin [get_pins -quiet [$iterm getName /]]
      if {$pin eq ""} {
        continue
      }
      set slew [get_property $pin slew_max]
      set worst [expr {max($worst, $slew)}]
      if {$slew > $target} {
        dict set over [[$driver getInst] getName] 1
      }
    }
  }
  return [list $worst [dict keys $over]]
}

proc report_state {label} {
  puts "REPAIR $label"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_checks -path_delay max -group_path_count 2 -fields {slew cap} -digits 1
  report_checks -path_delay min -group_path_count 2 -fields {slew cap} -digits 1
  report_check_types -max_slew -max_capacitance -violators
  set results [get_cells -regexp {g_lane.*u_lane.*result.*_DFF_.*}]
  set loop [find_timing_paths -from $results -to $results -path_delay max -group_path_count 1]
  puts [format "REPAIR %s: X2 loop slack %.1f ps at %s" $label [get_property $loop slack] \
    [get_full_name [get_property $loop endpoint]]]
  lassign [clock_leaves $::env(REPAIR_CLOCK_SLEW)] worst leaves
  puts [format "REPAIR %s: worst register clock-pin slew %.1f ps at %s, %d leaf buffers over %s ps" $label $worst $::slow \
    [llength $leaves] $::env(REPAIR_CLOCK_SLEW)]
}

# Masters before the repair, for the list of swaps.
set masters_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# The swaps are written as a list and applied by flow/repair_apply.tcl to the routed database in a session of its
# own. A database written from this session would lose the router's wire patches: extraction reorders every wire,
# and the 146,973 M2 patches of the closure route were gone from the written database, which left tens of
# thousands of V1 without their M2 end-cap in the GDS.
proc write_swaps {masters_before} {
  set out [open $::env(RESULTS_DIR)/5_4_repair_swaps.txt w]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $masters_before $name]} {
      error "REPAIR: $name was added; the repair only swaps masters"
    }
    if {[dict get $masters_before $name] ne $master} {
      puts $out "$name $master"
      incr count
    }
  }
  close $out
  puts "REPAIR: $count swaps written"
}

extract 5_4_repair_before

# CONSTRAINTS
# The sign-off SDC is read after the parasitics, as sign-off reads it, so that the port budgets' reference pin is
# chosen on the extracted routed tree. The SDC that the flow wrote at the tree stage held the pin chosen then: on
# the closure route sign-off found in_data[3] 2.7 ps short of hold at FF, an endpoint that the repair had seen
# with more than its 5 ps margin.
set ::clock_tree_built 1
read_sdc [file normalize constraints/func.sdc]
set_propagated_clock [all_clocks]

report_state before

# NOTHING TO REPAIR
lassign [clock_leaves $::env(REPAIR_CLOCK_SLEW)] worst leaves
if {[sta::worst_slack -max] >= 0 && [sta::worst_slack -min] >= 0 && [sta::max_slew_violation_count] == 0
    && [sta::max_capacitance_violation_count] == 0 && [llength $leaves] == 0} {
  puts "REPAIR: nothing to repair, the routed database is passed on"
  write_swaps $masters_before
  orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
  exit
}

# The global router follows every master swap and stops the session if it was not started. It is never ended,
# since ending it deletes the detailed wires of every net that it marked.
global_route -start_incremental

# FLAVOUR SWAPS
# Only the threshold voltage is swapped. The three flavours of a cell in this library share every pin shape, so no
# wire moves and the block keeps its detailed route. A detailed route of the routed block, even for a few hundred
# changed nets, grew past the machine's 47 GB twice, and repair_timing's own swaps deleted the wires of the nets
# that they touched.
proc flavour {lib_cell step} {
  set order {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_SL}
  set name [get_name $lib_cell]
  foreach suffix {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_R} {
    if {[string match *$suffix $name]} {
      set next [lindex $order [expr {[lsearch $order $suffix] + $step}]]
      if {$next eq ""} {
        return ""
      }
      return [lindex [get_lib_cells -quiet */[string range $name 0 end-[string length $suffix]]$next] 0]
    }
  }
  return ""
}

# Endpoints under the margin in one check (slack_max for setup, slack_min for hold) get a cell of their fan-in
# swapped one flavour faster (step 1) or slower (step -1). The cell must lie on a failing path, outside the clock
# network, and keep the other check's slack above its guard. A swap is kept only if the endpoint gains and no other
# endpoint falls below the margin of either check.
proc swap_for {check step margin other guard label} {
  set gates [get_cells -quiet -filter "ref_name=~ICG*" *]
  set endpoints [concat [all_registers -data_pins] [all_outputs] \
    [get_pins -quiet -of_objects $gates -filter "lib_pin_name==ENA"]]
  set tried {}
  set total 0
  for {set round 1} {$round <= 10} {incr round} {
    set failing {}
    foreach pin $endpoints {
      if {[get_property $pin $check] < $margin} {
        lappend failing $pin
      }
    }
    set swapped 0
    foreach pin $failing {
      # Each attempt retimes the block, so their number is bounded.
      if {[llength $tried] >= 400} {
        break
      }
      set best ""
      set best_slack $guard
      # The register that launches the endpoint's worst path is a candidate too, though registers are otherwise
      # left alone: its clock-to-output lies on the path. The rebuilt base's last setup miss (-0.124 ps at
      # g_lane[1].u_lane/result[15], out rebuild) had no logic cell left in its fan-in whose swap helped.
      set launch ""
      catch {
        set path [find_timing_paths -to $pin -path_delay [expr {$check eq "slack_max" ? "max" : "min"}] \
          -group_path_count 1]
        set launch [get_full_name [get_cells -of_objects [get_property $path startpoint]]]
      }
      # The launching register comes first and is taken whenever it qualifies: among the fan-in, ordered by the
      # other check's slack, it was never reached before the rounds ran out (second rebuild).
      set candidates [get_fanin -to $pin -flat -only_cells -levels 8]
      if {$launch ne ""} {
        set candidates [concat [get_cells $launch] $candidates]
      }
      foreach cell $candidates {
        set outputs [get_pins -of_objects $cell -filter "direction==output"]
        set output [lindex $outputs 0]
        if {[llength $outputs] != 1 || [get_property $output $check] >= $margin
            || [get_property $output $other] <= $best_slack} {
          continue
        }
        set lib_cell [lindex [get_lib_cells -of_objects $cell] 0]
        set register [regexp {^(DFF|SDF)} [get_name $lib_cell]]
        if {($register && [get_full_name $cell] ne $launch) || [regexp {^(ICG|DHL|DLL|ASYNC)} [get_name $lib_cell]]
            || [flavour $lib_cell $step] eq ""
            || [get_full_name $cell] in $tried || [llength [get_property $output clocks]] > 0} {
          continue
        }
        set best $cell
        set best_slack [get_property $output $other]
        if {$register} {
          break
        }
      }
      if {$best eq ""} {
        continue
      }
      set from [lindex [get_lib_cells -of_objects $best] 0]
      set end_slack [get_property $pin $check]
      set setup [expr {min([sta::worst_slack -max], $::env(REPAIR_SETUP_MARGIN))}]
      set hold [expr {min([sta::worst_slack -min], $::env(REPAIR_HOLD_MARGIN))}]
      replace_cell $best [flavour $from $step]
      set kept [expr {[get_property $pin $check] > $end_slack && [sta::worst_slack -max] >= $setup
                      && [sta::worst_slack -min] >= $hold}]
      puts [format "REPAIR: %s %s to %s for %s %s, %.1f to %.1f ps, %s" [get_full_name $best] [get_name $from] \
        [get_name [flavour $from $step]] $label [get_full_name $pin] $end_slack [get_property $pin $check] \
        [expr {$kept ? "kept" : "undone"}]]
      lappend tried [get_full_name $best]
      if {$kept} {
        incr swapped
      } else {
        replace_cell $best $from
      }
    }
    puts "REPAIR: $label round $round, [llength $failing] endpoints under $margin ps, $swapped cells swapped"
    incr total $swapped
    if {$swapped == 0} {
      break
    }
  }
  return $total
}

# SETUP AND HOLD
set faster [swap_for slack_max 1 $::env(REPAIR_SETUP_MARGIN) slack_min $::env(REPAIR_HOLD_MARGIN) setup]
set slower [swap_for slack_min -1 $::env(REPAIR_HOLD_MARGIN) slack_max $::env(REPAIR_HOLD_SETUP_GUARD) hold]
puts "REPAIR: $faster cells swapped to a faster flavour for setup, $slower to a slower one for hold"

# LIST OF SWAPS
write_swaps $masters_before
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc

extract 5_4_repair_after
report_state after
