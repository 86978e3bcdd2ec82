# Power grid of the top: rails and M5 straps for its own cells, a VDD and VSS mesh on M8 and M9

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD_MON -inst_pattern {^u_monitor$} -pin_pattern {^VDD_MON$} -power
set_voltage_domain -power VDD -ground VSS -secondary_power VDD_MON

# rails and straps
define_pdn_grid -name core -starts_with POWER -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 2.16 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0 -nets {VDD VSS}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The stacks from M5 to M8 keep V6 at its own pitch, and stay under the
# widest M6 shape that the rules allow (0.64 um) where M8 crosses.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 6
# The kit's default via arrays between M8 and M9 break the spacing rule.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions
# Their supplies come up as M6 straps, which via stacks join to the M9 straps
# that cross them. The stacks are held to six columns, because M7 may be at
# most 0.64 um wide and the M9 straps are 1.6.
define_pdn_grid -name partitions -macro -cells {cre_lane cre_link} -starts_with POWER
add_pdn_connect -grid partitions -layers {M6 M9} -cut_pitch 0.078 -max_columns 6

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

# VDD_MON block pins
# pdngen makes pins only of the core grid, so the monitor's M9 straps become
# the pins of the top's VDD_MON here.
set block_db [ord::get_db_block]
set monitor_net [$block_db findNet VDD_MON]
set monitor_pin [odb::dbBTerm_create $monitor_net VDD_MON]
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
