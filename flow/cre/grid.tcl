# Power grid of the top: rails and M5 straps for its own cells, a VDD and VSS mesh on M8 and M9

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD_MON -inst_pattern {^u_monitor$} -pin_pattern {^VDD_MON$} -power
set_voltage_domain -power VDD -ground VSS -secondary_power VDD_MON

set block_db [ord::get_db_block]
set microns [[ord::get_db_tech] getDbUnitsPerMicron]
set core_box [$block_db getCoreArea]
set core_x0 [expr {[$core_box xMin] / double($microns)}]
set core_y0 [expr {[$core_box yMin] / double($microns)}]
set core_x1 [expr {[$core_box xMax] / double($microns)}]
set core_y1 [expr {[$core_box yMax] / double($microns)}]

# mesh sizes
# Straps of 1.6 um on M8 and M9 are the widest that the rule deck has
# passed, and straps of that width keep 1.0 um between them. A VDD and VSS
# pair every 10.8 um gives each net 15% of the layer.
set mesh_width 1.6
set mesh_gap 1.0
set mesh_pitch 10.8
set pair_step [expr {$mesh_width + $mesh_gap}]
# The core's straps stop around the monitor's grid, and the monitor's VSS
# joins the core on M8: one core VSS strap on M8 runs at the height of the
# monitor's middle M8 VSS strap (10.4 um above the monitor's south edge), and
# after pdngen the gaps between them are closed with M8. A stripe's offset is
# that of its middle, and a pair starts with VDD.
set monitor_bbox [[$block_db findInst u_monitor] getBBox]
set monitor_vss_y [expr {[$monitor_bbox yMin] / double($microns) + 10.4}]
set m8_offset [expr {fmod($monitor_vss_y - $pair_step - $core_y0 + 10 * $mesh_pitch, $mesh_pitch)}]
set m9_offset [expr {fmod(($core_x1 - $core_x0 - $pair_step) / 2, $mesh_pitch)}]


# M5 straps of the top's rows
# A VDD and VSS pair every 4.32 um keeps a strap of each net within 2.3 um of
# every row end. The offset puts a pair inside both port strips, whose short
# rows would else hang on rails alone: any offset that fits the west strip
# is tried, and the one that sits deepest in both is kept.
set m5_pitch 4.32
set m5_pair 0.312
set room [expr {$port_strip - $m5_pair}]
set east_start [expr {fmod($core_x1 - $core_x0 - $port_strip, $m5_pitch)}]
set m5_offset 0.0
set best -1.0
for {set step 0} {$step * $site_width <= $room} {incr step} {
  set offset [expr {$step * $site_width}]
  set east [expr {fmod($offset - $east_start + $m5_pitch, $m5_pitch)}]
  set depth [expr {min($offset, $room - $offset, $east, $room - $east)}]
  if {$east <= $room && $depth > $best} {
    set best $depth
    set m5_offset $offset
  }
}
if {$best < 0} {
  error "grid: no M5 offset fits both port strips"
}
puts [format "grid: M5 pairs from %.3f um every %.2f um" [expr {$core_x0 + $m5_offset}] $m5_pitch]

# M7 stitches
# Every third M7 track is the chip's, so no supply shape may cross one, and a
# via stack straight from M5 or M6 to M8 would. The supplies therefore step
# through M7 on single-track straps, snapped onto the top's own tracks, a VDD
# and a VSS strap every 1.152 um (one track in six). M6 straps of 0.16 um, a
# pair every 5.4 um, carry the top's rows to them, as in the partitions.
set m7_pitch 1.152

# The top's M6 straps continue those of the link partition, pair for pair,
# so that beside the link, in the port strips, they meet its straps at its
# edge and keep clear of the ring ports' wires to its pins.
set link_instance [$block_db findInst u_link]
set link_vdd_y {}
foreach mpin [[[$link_instance getMaster] findMTerm VDD] getMPins] {
  foreach shape [$mpin getGeometry] {
    if {[[$shape getTechLayer] getName] eq "M6"} {
      lappend link_vdd_y [expr {([$shape yMin] + [$shape yMax]) / 2.0}]
    }
  }
}
if {[llength $link_vdd_y] == 0} {
  error "grid: the link's abstract has no VDD strap on M6"
}
set link_origin_y [lindex [$link_instance getLocation] 1]
set strap_y [expr {($link_origin_y + [lindex [lsort -real $link_vdd_y] 0]) / double($microns)}]
set m6_offset [expr {fmod($strap_y - $core_y0 + 100 * 5.4, 5.4)}]

# rails and straps
define_pdn_grid -name core -starts_with POWER -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset $m5_offset -nets {VDD VSS}
add_pdn_stripe -grid core -layer M6 -width 0.16 -spacing 0.096 -pitch 5.4 -offset $m6_offset -nets {VDD VSS}
add_pdn_stripe -grid core -layer M7 -width 0.032 -spacing 0.544 -pitch $m7_pitch -offset 0.2 -snap_to_grid -nets {VDD VSS}
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_gap -pitch $mesh_pitch -offset $m8_offset -nets {VDD VSS}
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_gap -pitch $mesh_pitch -offset $m9_offset -nets {VDD VSS}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
# The kit's default via arrays between M8 and M9 break the spacing rule.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions
# Their supplies come up as M6 straps, which join the core's M7 straps where
# they cross.
define_pdn_grid -name partitions -macro -cells {cre_lane cre_link} -starts_with POWER
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# monitor
# VDD_MON and VSS alternate on M5 and M8 over the monitor, down to its M4
# pins. VDD_MON rises to M9 straps of its own, which are its block pins and
# its feed point. The core's straps stop at the monitor's grid, so pdngen
# lengthens a VSS strap on M8 out to the nearest core VSS strap on M9.
define_pdn_grid -name monitor -macro -instances {^u_monitor$} -starts_with POWER -halo {1.08 1.08}
add_pdn_stripe -grid monitor -layer M5 -width 0.504 -pitch 3.024 -offset 1.008 -nets {VDD_MON VSS}
# The last M8 strap stays clear of the pin row, because the M5 straps that
# rise to it would cover pins.
add_pdn_stripe -grid monitor -layer M8 -width 1.6 -pitch 6.4 -offset 0.8 -nets {VDD_MON VSS}
add_pdn_stripe -grid monitor -layer M9 -width 1.6 -pitch 6.4 -offset 1.6 -nets {VDD_MON}
add_pdn_connect -grid monitor -layers {M4 M5}
add_pdn_connect -grid monitor -layers {M5 M8} -cut_pitch 0.078 -max_rows 6
add_pdn_connect -grid monitor -layers {M8 M9} -cut_pitch 0.114

pdngen

# M7 strap ends
# A V6 or V7 cut needs 11 nm of M7 beyond it along a single-track strap, and
# pdngen ends a strap right at the edge of the M8 strap that it meets where
# the monitor's grid cuts the straps. Such ends are drawn 40 nm longer.
set m7 [[ord::get_db_tech] findLayer M7]
set reach [expr {round(0.04 * $microns)}]
set lengthened 0
foreach net {VDD VSS} {
  set cuts {}
  set straps {}
  foreach swire [[$block_db findNet $net] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getBlockVia]}]
        if {[[$via getTopLayer] getName] eq "M7" || [[$via getBottomLayer] getName] eq "M7"} {
          lappend cuts [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      } elseif {[$shape getTechLayer] eq $m7} {
        lappend straps [list $swire $shape]
      }
    }
  }
  foreach pair $straps {
    lassign $pair swire shape
    set x0 [$shape xMin]
    set x1 [$shape xMax]
    set y0 [$shape yMin]
    set y1 [$shape yMax]
    set new_y0 $y0
    set new_y1 $y1
    foreach cut $cuts {
      lassign $cut cx0 cy0 cx1 cy1
      if {$cx1 < $x0 || $cx0 > $x1} {
        continue
      }
      if {$cy0 < $y0 + $reach && $cy1 > $y0} {
        set new_y0 [expr {min($new_y0, $y0 - $reach)}]
      }
      if {$cy1 > $y1 - $reach && $cy0 < $y1} {
        set new_y1 [expr {max($new_y1, $y1 + $reach)}]
      }
    }
    if {$new_y0 != $y0 || $new_y1 != $y1} {
      odb::dbSBox_create $swire $m7 $x0 $new_y0 $x1 $new_y1 STRIPE
      odb::dbSBox_destroy $shape
      incr lengthened
    }
  }
}
puts "grid: $lengthened M7 strap ends lengthened"

# monitor VSS to the core
set vss_net [$block_db findNet VSS]
set strap_y0 [expr {round(($monitor_vss_y - $mesh_width / 2) * $microns)}]
set strap_y1 [expr {round(($monitor_vss_y + $mesh_width / 2) * $microns)}]
set m8 [[ord::get_db_tech] findLayer M8]
set pieces {}
foreach swire [$vss_net getSWires] {
  foreach shape [$swire getWires] {
    if {![$shape isVia] && [$shape getTechLayer] eq $m8 && [$shape yMin] == $strap_y0 && [$shape yMax] == $strap_y1} {
      lappend pieces [list [$shape xMin] [$shape xMax]]
    }
  }
}
set pieces [lsort -integer -index 0 $pieces]
set bridge_wire [odb::dbSWire_create $vss_net ROUTED]
set bridges 0
for {set index 1} {$index < [llength $pieces]} {incr index} {
  set west_end [lindex $pieces [expr {$index - 1}] 1]
  set east_start [lindex $pieces $index 0]
  if {$east_start > $west_end && $east_start - $west_end < 8 * $microns} {
    odb::dbSBox_create $bridge_wire $m8 $west_end $strap_y0 $east_start $strap_y1 STRIPE
    incr bridges
  }
}
puts "grid: $bridges M8 bridges join the monitor's VSS to the core"
if {$bridges == 0} {
  error "grid: the monitor's VSS strap meets no core VSS strap on M8"
}

# VDD_MON block pins
# pdngen makes pins only of the core grid, so the monitor's M9 straps become
# the pins of the top's VDD_MON here.
set monitor_net [$block_db findNet VDD_MON]
set monitor_pin [$block_db findBTerm VDD_MON]
if {$monitor_pin eq "NULL"} {
  set monitor_pin [odb::dbBTerm_create $monitor_net VDD_MON]
}
$monitor_pin setSigType POWER
$monitor_pin setIoType INOUT
foreach swire [$monitor_net getSWires] {
  foreach shape [$swire getWires] {
    if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M9"} {
      set pin_shape [odb::dbBPin_create $monitor_pin]
      odb::dbBox_create $pin_shape [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      $pin_shape setPlacementStatus FIRM
      puts [format "grid: VDD_MON pin on M9 at %.3f %.3f to %.3f %.3f um" \
        [expr {[$shape xMin] / 1000.0}] [expr {[$shape yMin] / 1000.0}] [expr {[$shape xMax] / 1000.0}] [expr {[$shape yMax] / 1000.0}]]
    }
  }
}
