# The change order's flavour repair (design review DR-42): the base's repair (flow/repair.tcl) applied to the
# change order's routed and spliced database, timed on its extracted parasitics with the change order's budgets.
# It swaps threshold-voltage flavours of logic cells only, so no wire moves. Registers, clock gates and the clock
# network keep their cells, as the change order's limits want (make eco-check). The swaps are written as a list and
# applied by flow/eco_repair_apply.tcl in a session that loads only the database.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_1_spliced.odb
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

set block [ord::get_db_block]
set setup_margin $::env(ECO_REPAIR_SETUP_MARGIN)
set hold_margin $::env(ECO_REPAIR_HOLD_MARGIN)
set hold_setup_guard $::env(ECO_REPAIR_HOLD_SETUP_GUARD)

# EXTRACTED PARASITICS
# The same SPEF stands for both corners, as in the final report and in sign-off.
proc extract {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
}

# Margins, slacks and properties are in the SDC's unit (ps).
proc worst {check} {
  return [sta::worst_slack -$check]
}

proc report_state {label} {
  puts "ECO REPAIR $label"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_checks -path_delay max -group_path_count 2 -fields {slew cap} -digits 1
  report_checks -path_delay min -group_path_count 2 -fields {slew cap} -digits 1
  report_check_types -max_slew -max_capacitance -violators
  puts [format "ECO REPAIR %s: worst setup %.2f ps, worst hold %.2f ps" $label [worst max] [worst min]]
}

set masters_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

proc write_swaps {masters_before} {
  set out [open $::env(RESULTS_DIR)/6_2_repair_swaps.txt w]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $masters_before $name]} {
      error "ECO REPAIR: $name was added; the repair only swaps masters"
    }
    if {[dict get $masters_before $name] ne $master} {
      puts $out "$name $master"
      incr count
    }
  }
  close $out
  puts "ECO REPAIR: $count swaps written"
}

extract 6_2_repair_before

# CONSTRAINTS
# The change order's sign-off SDCs, read after the parasitics as sign-off reads them.
set ::clock_tree_built 1
foreach sdc {constraints/func.sdc constraints/eco.sdc} {
  read_sdc [file normalize $sdc]
}
set_propagated_clock [all_clocks]

report_state before

if {[worst max] >= $setup_margin && [worst min] >= $hold_margin} {
  puts "ECO REPAIR: nothing under the margins, no swap"
  write_swaps $masters_before
  exit
}

# The global router follows every master swap and stops the session if it was not started. It is never ended,
# since ending it deletes the detailed wires of every net that it marked.
global_route -start_incremental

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

# Endpoints under the margin in one check get a logic cell of their fan-in swapped one flavour faster (step 1) or
# slower (step -1). The cell lies on a failing path, outside the clock network, and keeps the other check's slack
# above its guard. A swap is kept only if the endpoint gains and no other endpoint falls below either margin.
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
      if {[llength $tried] >= 400} {
        break
      }
      set best ""
      set best_slack $guard
      foreach cell [get_fanin -to $pin -flat -only_cells -levels 8] {
        set outputs [get_pins -of_objects $cell -filter "direction==output"]
        set output [lindex $outputs 0]
        if {[llength $outputs] != 1 || [get_property $output $check] >= $margin
            || [get_property $output $other] <= $best_slack} {
          continue
        }
        set lib_cell [lindex [get_lib_cells -of_objects $cell] 0]
        if {[regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} [get_name $lib_cell]] || [flavour $lib_cell $step] eq ""
            || [get_full_name $cell] in $tried || [llength [get_property $output clocks]] > 0} {
          continue
        }
        set best $cell
        set best_slack [get_property $output $other]
      }
      if {$best eq ""} {
        continue
      }
      set from [lindex [get_lib_cells -of_objects $best] 0]
      set end_slack [get_property $pin $check]
      set setup [expr {min([worst max], $::setup_margin)}]
      set hold [expr {min([worst min], $::hold_margin)}]
      replace_cell $best [flavour $from $step]
      set kept [expr {[get_property $pin $check] > $end_slack && [worst max] >= $setup && [worst min] >= $hold}]
      puts [format "ECO REPAIR: %s %s to %s for %s %s, %.2f to %.2f ps, %s" [get_full_name $best] [get_name $from] \
        [get_name [flavour $from $step]] $label [get_full_name $pin] $end_slack [get_property $pin $check] \
        [expr {$kept ? "kept" : "undone"}]]
      lappend tried [get_full_name $best]
      if {$kept} {
        incr swapped
      } else {
        replace_cell $best $from
      }
    }
    puts "ECO REPAIR: $label round $round, [llength $failing] endpoints under the margin, $swapped cells swapped"
    incr total $swapped
    if {$swapped == 0} {
      break
    }
  }
  return $total
}

set faster [swap_for slack_max 1 $setup_margin slack_min $hold_margin setup]
set slower [swap_for slack_min -1 $hold_margin slack_max $hold_setup_guard hold]
puts "ECO REPAIR: $faster cells swapped to a faster flavour for setup, $slower to a slower one for hold"

write_swaps $masters_before
extract 6_2_repair_after
report_state after
