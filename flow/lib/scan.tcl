# Scan insertion by odb: swap after the floorplan, stitch after a first placement

# Every rising-edge flop of the kit (DFFHQNxN) becomes its scan twin (SDFHxN),
# which stores the same value at QN while scan_en is low. Synchronizer flops
# with an asynchronous set have no twin and stay as they are.
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [scan_port_net scan_en]
  set swapped 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $name -> drive vt]} {
      continue
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set inst_name [$inst getName]
    set nets {}
    foreach term {CLK D QN} {
      lappend nets $term [[$inst findITerm $term] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $inst_name]
    foreach {term net} $nets {
      [$inst findITerm $term] connect $net
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
  }
  puts "scan: $swapped flops swapped to their scan twins"
}

# net of a top port, made if the netlist left the port unconnected
proc scan_port_net {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL" || $net eq ""} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  return $net
}

# clock port behind a clock pin, through clock gates and buffers
proc clock_source {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || $iterm eq ""} {
      set iterm [$inst findITerm A]
    }
  }
  return ""
}

# Chains are cut by clock, then by place: each clock gets chains in
# proportion to its flops, each chain a vertical stripe of the block, walked
# in a snake from the north end. A chain that would end on the first stage
# of a synchronizer is walked the other way round.
proc stitch_scan_chains {chain_ports first_stage_pattern} {
  set block [ord::get_db_block]
  set by_clock {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    dict lappend by_clock [clock_source [$inst findITerm CLK]] $inst
  }
  set chain_count [llength $chain_ports]
  set flop_count 0
  dict for {clock flops} $by_clock {
    incr flop_count [llength $flops]
  }

  # chains per clock, at least one each
  set shares {}
  set left $chain_count
  set clocks [lsort [dict keys $by_clock]]
  foreach clock $clocks {
    set share [expr {max(1, int(round(double($chain_count) * [llength [dict get $by_clock $clock]] / $flop_count)))}]
    dict set shares $clock $share
  }
  set largest [lindex [lsort -integer -decreasing -stride 2 -index 1 $shares] 0]
  dict set shares $largest [expr {[dict get $shares $largest] + $chain_count - [tcl::mathop::+ {*}[dict values $shares]]}]

  set port_index 0
  foreach clock $clocks {
    set flops [lsort -command compare_x [dict get $by_clock $clock]]
    set share [dict get $shares $clock]
    set size [expr {int(ceil(double([llength $flops]) / $share))}]
    for {set chain 0} {$chain < $share} {incr chain} {
      set stripe [lrange $flops [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]
      set order [snake_order $stripe]
      if {[string match $first_stage_pattern [[lindex $order end] getName]]} {
        set order [lreverse $order]
      }
      lassign [lindex $chain_ports $port_index] scan_in scan_out
      connect_chain $order $scan_in $scan_out
      puts "scan: chain $scan_in -> $scan_out on $clock, [llength $order] flops"
      incr port_index
    }
  }
}

proc compare_x {a b} {
  expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
}

# bands of 10 um from north to south, alternately walked east and west
proc snake_order {flops} {
  set band_height [expr {10 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
  set bands {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    dict lappend bands [expr {-int($y / $band_height)}] [list $x $inst]
  }
  set order {}
  set west_to_east 1
  foreach band [lsort -integer [dict keys $bands]] {
    set row [lsort -real -index 0 [dict get $bands $band]]
    if {!$west_to_east} {
      set row [lreverse $row]
    }
    foreach item $row {
      lappend order [lindex $item 1]
    }
    set west_to_east [expr {!$west_to_east}]
  }
  return $order
}

# scan_in -> SI ... QN -> SI ... QN -> scan_out
proc connect_chain {flops scan_in scan_out} {
  set block [ord::get_db_block]
  set previous [scan_port_net $scan_in]
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  # The netlist ties scan_out low until the chain is stitched.
  set bterm [$block findBTerm $scan_out]
  set old [$bterm getNet]
  $bterm disconnect
  remove_dead_drivers $old
  $bterm connect $previous
}

# tie cells and buffers left driving nothing
proc remove_dead_drivers {net} {
  if {$net eq "NULL" || $net eq ""} {
    return
  }
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0} {
    return
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dead_drivers $input
    }
  }
}
