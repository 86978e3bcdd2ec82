# Trees of the ports that case analysis holds constant (scan_en, test_mode)
#
# Sign-off checks the slew of every net, while the flow's timing sees no
# slew on a net that case analysis holds constant, so no repair would build
# or mend these trees. Each procedure here lifts the case analysis in every
# mode of the session, does its work, and sets it again.

set case_tree_ports {scan_en test_mode}

# A stage with a scene a corner has a mode a corner, and each mode holds its
# own case analysis.
proc case_tree_modes {script} {
  if {[llength $::corners] > 1} {
    foreach corner $::corners {
      set_mode $corner
      uplevel 1 $script
    }
  } else {
    uplevel 1 $script
  }
}

proc lift_case_analysis {} {
  case_tree_modes {
    foreach port $::case_tree_ports {
      unset_case_analysis [get_ports $port]
    }
  }
}

proc restore_case_analysis {} {
  set value [expr {$::constraint_mode eq "shift" ? 1 : 0}]
  case_tree_modes {
    foreach port $::case_tree_ports {
      set_case_analysis $value [get_ports $port]
    }
  }
}

# nets of each tree, through its buffers and inverters
proc case_tree_nets {port} {
  set nets [get_nets -of_objects [get_ports $port]]
  set seen {}
  set tree {}
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      set name [get_full_name $net]
      if {[dict exists $seen $name]} {
        continue
      }
      dict set seen $name 1
      lappend tree $net
      foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
        set lib_cell [get_lib_cells -quiet */[get_property [get_cells -of_objects $load] ref_name]]
        if {[llength $lib_cell] > 0 && ([get_property [lindex $lib_cell 0] is_buffer] ||
            [get_property [lindex $lib_cell 0] is_inverter])} {
          lappend next {*}[get_nets -quiet -of_objects \
            [get_pins -of_objects [get_cells -of_objects $load] -filter "direction==output"]]
        }
      }
    }
    set nets $next
  }
  return $tree
}

# worst slew of each tree in ps, printed; the case analysis must be lifted
proc report_case_trees {label} {
  set worst_all 0.0
  foreach port $::case_tree_ports {
    set worst 0.0
    set worst_pin ""
    set tree [case_tree_nets $port]
    foreach net $tree {
      foreach pin [get_pins -quiet -of_objects $net] {
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
          set worst $slew
          set worst_pin [get_full_name $pin]
        }
      }
    }
    puts [format "case tree %s: %s %d nets, worst slew %.1f ps at %s" $label $port [llength $tree] $worst $worst_pin]
    set worst_all [expr {max($worst_all, $worst)}]
  }
  return $worst_all
}

# Build and repair both trees for slew, capacitance and fanout with the rest
# of the design's rules. Run where repair_design runs.
proc repair_case_trees {label} {
  lift_case_analysis
  report_case_trees "$label before"
  # repair_design takes its slew margin in percent of the limit
  repair_design -slew_margin [expr {round(100.0 * $::case_tree_slew_margin / $::case_tree_slew_limit)}]
  set worst [report_case_trees "$label after"]
  restore_case_analysis
  return $worst
}

# Worst slew of both trees on the current parasitics; a tree over the limit
# stops the stage.
proc check_case_trees {label limit} {
  lift_case_analysis
  set worst [report_case_trees $label]
  restore_case_analysis
  if {$worst > $limit} {
    flow_error [format "case trees: %.1f ps over the %.1f ps limit" $worst $limit]
  }
}
