# Power grid of a partition, M1 to M6, with its pins on the M6 straps

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -power VDD -ground VSS

# rails and straps
define_pdn_grid -name core -starts_with POWER -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# The M1 and M2 rails together have about 28 ohm/um, so no rail may run far
# from a strap. A 4.32 um pitch from 0.672 um puts a strap of each net within
# 2.3 um of the row ends of both partitions (3.1 um in six rows of the link).
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 0.672
add_pdn_stripe -grid core -layer M6 -width 0.16 -spacing 0.096 -pitch 5.4 -offset 2.7 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAMs
# Their supply pins run on M4 across the macro, and the core's M5 straps pass
# over it, so vias down from M5 are all that they need.
define_pdn_grid -name sram -macro -default -starts_with POWER -halo {1.08 1.08}
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
