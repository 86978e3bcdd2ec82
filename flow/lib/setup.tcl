# Libraries and settings for one stage of one block

set block $::env(BLOCK)
set results $::env(RESULTS)
set flow $::env(FLOW)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

# physical views
read_lef $::env(TECH_LEF)
foreach file [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $file
}
foreach partition $::env(PARTITIONS) {
  read_lef $::env(BUILD)/$partition/views/$partition.lef
}

# timing views
# A stage that sets corners to {slow fast} before this file gets one scene a
# corner, each with its own mode, because the SDC picks the SRAM derates by
# the corner's role and a derate cannot differ between corners of one mode.
if {![info exists corners]} {
  set corners slow
}
set liberty_read {}
foreach corner $corners {
  set corner_liberty($corner) {}
  set files [concat $::env(LIBERTY_[string toupper $corner]) $::env(MACRO_LIBERTY_[string toupper $corner])]
  foreach partition $::env(PARTITIONS) {
    lappend files $::env(BUILD)/$partition/views/${partition}_[dict get {slow ss typical tt fast ff} $corner].lib
  }
  foreach file $files {
    if {$file ni $liberty_read} {
      read_liberty $file
      lappend liberty_read $file
    }
    lappend corner_liberty($corner) $file
  }
}

set outline_file $::env(BUILD)/plan/outline.tcl
source $flow/lib/plan.tcl
source $flow/$block/setup.tcl

# A speed grade's settings follow the level's own and replace some of them.
if {[info exists ::env(GRADE)] && [file exists $flow/grade_$::env(GRADE)/$block.tcl]} {
  source $flow/grade_$::env(GRADE)/$block.tcl
}

# Read the design and constraints of this stage: the synthesized netlist at
# the floorplan, the saved database of the stage before it later on.
proc load_design {stage} {
  global block results corners corner_liberty
  if {$stage eq "synth"} {
    read_verilog $results/synth/$block.v
    link_design $block
  } else {
    read_db $results/$stage/$block.odb
  }
  if {[llength $corners] > 1} {
    foreach corner $corners {
      set_mode $corner
      define_scene $corner -mode $corner -liberty $corner_liberty($corner)
    }
  }
  # Behind the tree the port budgets count from the registers' mean clock
  # arrival, which the SDC finds only with clock_tree_built set.
  set ::clock_tree_built [expr {$stage in {clock route eco final}}]
  read_constraints
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# The SDC once a corner. A name in it that matches nothing stops the stage.
proc read_constraints {} {
  global corners
  foreach corner $corners {
    set ::SIGNOFF_ROLE $corner
    if {[llength $corners] > 1} {
      with_output_to_variable messages {read_sdc -mode $corner $::env(SDC)}
    } else {
      with_output_to_variable messages {read_sdc $::env(SDC)}
    }
    puts -nonewline $messages
    set unmatched [lsearch -all -inline -regexp [split $messages "\n"] {not found|does nothing}]
    if {[llength $unmatched] > 0} {
      flow_error "[llength $unmatched] constraints match nothing at the $corner corner:\n[join $unmatched \n]"
    }
    if {[llength [info procs block_constraints]] > 0} {
      if {[llength $corners] > 1} {
        set_mode $corner
      }
      block_constraints $corner
    }
    if {$::clock_tree_built} {
      if {[llength $corners] > 1} {
        set_mode $corner
      }
      set_propagated_clock [all_clocks]
    }
  }
}

# Stops the stage with a message that make shows.
# A design in hand is kept as failed.odb for a look.
proc flow_error {message} {
  global results stage
  puts "FLOW ERROR: $message"
  if {[info exists stage] && [ord::get_db_block] ne "NULL"} {
    write_db $results/$stage/[ord::get_db_block]_failed.odb
  }
  exit 1
}

# cell area of a set of instances, in um2
proc instance_area {instances} {
  set area 0.0
  foreach inst $instances {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  set microns [[ord::get_db_tech] getDbUnitsPerMicron]
  expr {$area / $microns / $microns}
}

# snap a length in um up to a multiple of the step
proc snap_up {length step} {
  expr {ceil($length / $step - 1e-6) * $step}
}

# a box in um as database units
proc micron_box {box} {
  set microns [[ord::get_db_tech] getDbUnitsPerMicron]
  lmap value $box {expr {round($value * $microns)}}
}
