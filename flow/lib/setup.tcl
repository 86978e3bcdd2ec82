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
  read_lef $::env(BUILD)/$partition/abstract/$partition.lef
}

# timing views, slow corner
foreach file [concat $::env(LIBERTY) $::env(MACRO_LIBERTY)] {
  read_liberty $file
}
foreach partition $::env(PARTITIONS) {
  read_liberty $::env(BUILD)/$partition/abstract/$partition.lib
}

source $flow/lib/plan.tcl
source $flow/$block/setup.tcl

# Read the design and constraints of this stage: the synthesized netlist at
# the floorplan, the saved database of the stage before it later on.
proc load_design {stage} {
  global block results
  if {$stage eq "synth"} {
    read_verilog $results/synth/$block.v
    link_design $block
  } else {
    read_db $results/$stage/$block.odb
  }
  read_sdc $::env(SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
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
