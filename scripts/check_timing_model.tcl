# Port and partition boundary timing of the tile at one corner, flat or through its timing model

set side $::env(CHECK_SIDE)
set corner $::env(CHECK_CORNER)
set out $::env(CHECK_OUT)
set_thread_count $::env(THREADS)

# A check that cannot run must not pass, so a missing input ends the
# session with a failure.
proc stop {message} {
  puts "timing model check: FAIL, $message"
  exit 1
}

proc need {file} {
  if {![file exists $file]} {
    stop "$file is missing"
  }
}

proc read_parasitics {} {
  foreach {path spef} $::env(CHECK_SPEF) {
    need $spef
    if {$path eq "-"} {
      read_spef $spef
    } else {
      read_spef -path $path $spef
    }
  }
}

# Partition port groups by interface, as the partitions' SDCs list them
set boundary_groups {
  cre_lane issue in {issue_* flush}
  cre_lane throttle in {throttle}
  cre_lane send out {send_*}
  cre_lane operand in {operand_*}
  cre_lane store out {store_*}
  cre_lane scan in {scan_in*}
  cre_lane scan out {scan_out*}
  cre_link ring in {rx_valid rx_header* rx_data* rx_active tx_credit tx_ready}
  cre_link ring out {rx_credit rx_ready tx_valid tx_header* tx_data* tx_active}
  cre_link send in {send_*}
  cre_link issue out {issue_* flush}
  cre_link axi in {rd_req_ready wr_req_ready rd_beat rd_error wr_beat_done wr_resp wr_error axi_idle}
  cre_link axi out {rd_req_valid rd_req_block* wr_req_valid wr_req_block*}
  cre_link throttle in {throttle}
  cre_link register in {csr_valid csr_write csr_addr* csr_wdata*}
  cre_link register out {csr_ready csr_rdata* csr_error irq}
  cre_link scan in {scan_in*}
  cre_link scan out {scan_out*}
}

# Copies of each partition and the pins of one group on all of them
proc group_pins {level patterns} {
  set pins {}
  foreach inst [get_cells -filter "ref_name == $level"] {
    foreach pattern $patterns {
      lappend pins {*}[get_pins -quiet [get_full_name $inst]/$pattern]
    }
  }
  if {[llength $pins] == 0} {
    stop "no pin of $level matches $patterns"
  }
  return $pins
}

# wire lengths at the boundary
# The top's buffers and inverters are followed from each partition pin to
# the pins at the far end, and the longest distance between them counts.
proc far_ends {iterm direction} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  set ends {}
  foreach bterm [$net getBTerms] {
    lappend ends [$bterm getBBox]
  }
  foreach other [$net getITerms] {
    if {$other eq $iterm || [$other isOutputSignal] != ($direction eq "in")} {
      continue
    }
    set inst [$other getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      lappend ends [$other getBBox]
      continue
    }
    foreach next [$inst getITerms] {
      if {[$next isOutputSignal] == ($direction eq "out") && [[$next getMTerm] getSigType] eq "SIGNAL"} {
        lappend ends {*}[far_ends $next $direction]
      }
    }
  }
  return $ends
}

if {$side eq "wires"} {
  need $::env(CHECK_DB)
  read_db $::env(CHECK_DB)
  set block_db [ord::get_db_block]
  set microns [[ord::get_db_tech] getDbUnitsPerMicron]
  set file [open $out w]
  puts $file "# level group direction longest_distance_um pin"
  foreach {level group direction patterns} $boundary_groups {
    set pattern "^([join [lmap name $patterns {string map {* .*} $name}] |])$"
    set longest 0
    set longest_pin -
    foreach inst [$block_db getInsts] {
      if {[[$inst getMaster] getName] ne $level} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {![regexp $pattern [[$iterm getMTerm] getName]]} {
          continue
        }
        set here [$iterm getBBox]
        foreach box [far_ends $iterm $direction] {
          set distance [expr {(abs([$box xCenter] - [$here xCenter]) + abs([$box yCenter] - [$here yCenter])) / double($microns)}]
          if {$distance > $longest} {
            set longest $distance
            set longest_pin [$inst getName]/[[$iterm getMTerm] getName]
          }
        }
      }
    }
    puts $file [format "%s %s %s %.1f %s" $level $group $direction $longest $longest_pin]
  }
  close $file
  puts "timing model check: wire lengths of [expr {[llength $boundary_groups] / 4}] groups written to $out"
  exit 0
}

foreach file [concat $::env(CHECK_LIBERTY) $::env(CHECK_MACRO_LIBERTY)] {
  need $file
  read_liberty $file
}

# design
# Flat: every level's final netlist, each copy with its own parasitics.
# Model: the Liberty model instantiated once in a wrapper with the same ports.
if {$side eq "model"} {
  need $::env(CHECK_MODEL)
  read_liberty $::env(CHECK_MODEL)
  read_verilog $::env(CHECK_WRAPPER)
  link_design $::env(CHECK_TOP)_model
} else {
  foreach netlist $::env(CHECK_NETLISTS) {
    need $netlist
    read_verilog $netlist
  }
  link_design $::env(CHECK_TOP)
}

# The port sides count the port delays from the clock edge at the clock
# port, as the model's arcs do. The boundary side reads the constraints as
# flat timing does, from the registers' mean clock arrival, with the
# parasitics read before the SDC and again after it.
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_ROLE) $corner
set ::clock_tree_built [expr {$side eq "boundary"}]
set sdc $::env(CHECK_SDC)
need $sdc
if {$side eq "boundary"} {
  read_parasitics
}

# The write side makes a model of a small case as the flow makes the
# views, from the SDC without its set_driving_cell lines.
if {$side eq "write"} {
  set source [open $sdc]
  set lines [split [read $source] \n]
  close $source
  set sdc $out.sdc
  set target [open $sdc w]
  puts $target [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] \n]
  close $target
}
read_sdc $sdc
set_propagated_clock [all_clocks]
if {$side ne "model"} {
  read_parasitics
}

if {$side eq "write"} {
  write_timing_model -library_name $::env(CHECK_TOP)_$corner $out
  puts "timing model check: model of $::env(CHECK_TOP) at $corner written to $out"
  exit 0
}

# worst slack through each partition port group, and the time that the
# worst setup path through it spends in the top's own cells and wires, in ps
proc top_time {pins} {
  set partitions [lmap inst [get_cells -filter "is_hierarchical == true"] {get_full_name $inst}]
  set path [lindex [find_timing_paths -through $pins -path_delay max -group_path_count 1] 0]
  if {$path eq ""} {
    return untimed
  }
  set time 0.0
  set last_inside 1
  set last_arrival {}
  foreach point [get_property $path points] {
    set name [get_full_name [get_property $point pin]]
    set arrival [get_property $point arrival]
    set inside [expr {[lsearch -exact $partitions [lindex [split $name /] 0]] >= 0}]
    if {$last_arrival ne "" && !($inside && $last_inside)} {
      set time [expr {$time + $arrival - $last_arrival}]
    }
    set last_inside $inside
    set last_arrival $arrival
  }
  return $time
}

if {$side eq "boundary"} {
  set file [open $out w]
  puts $file "# level group direction setup_slack_ps hold_slack_ps top_time_ps ($corner)"
  foreach {level group direction patterns} $boundary_groups {
    set pins [group_pins $level $patterns]
    set worst {}
    foreach check {slack_max slack_min} {
      set slacks {}
      foreach pin $pins {
        set slack [get_property $pin $check]
        if {[string is double -strict $slack]} {
          lappend slacks $slack
        }
      }
      lappend worst [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : "untimed"}]
    }
    puts $file "$level $group $direction [join $worst] [top_time $pins]"
  }
  close $file
  puts "timing model check: boundary slacks at $corner written to $out"
  exit 0
}

# slack of every port of the interfaces, in ps
set ports [get_ports $::env(CHECK_PORTS)]
if {[llength $ports] == 0} {
  stop "no port matches $::env(CHECK_PORTS)"
}
set file [open $out w]
puts $file "# port direction setup_slack_ps hold_slack_ps ($side, $corner)"
foreach port $ports {
  set slacks [lmap check {slack_max slack_min} {
    set slack [get_property $port $check]
    expr {[string is double -strict $slack] ? $slack : "untimed"}
  }]
  puts $file "[get_full_name $port] [get_property $port direction] [join $slacks]"
}
close $file
puts "timing model check: [llength $ports] ports of the $side side at $corner written to $out"
