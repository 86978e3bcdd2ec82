# Spare clusters of release 1.2

# One cluster for each 15 um square that holds registers, so that every
# register has a cluster within about 15 um (doc/spares.rst).
set spare_pitch 15.0

# function, cell, count, and one cluster in how many
# A fix at the input of a register is most often one AND2 or OR2 before it,
# and five registers of one adder may need one each. With two AND2 a
# cluster, release 1.1's change made 21 of its 40 gates from a NAND2 and an
# inverter, and missed setup by 1.8 ps (run r044), so a cluster holds four.
set spare_cluster {
  inv INVx1_ASAP7_75t_R 2 1
  inv_x2 INVx2_ASAP7_75t_R 1 1
  buf BUFx2_ASAP7_75t_R 1 1
  buf_x4 BUFx4_ASAP7_75t_R 1 1
  nand2 NAND2x1_ASAP7_75t_R 2 1
  nor2 NOR2x1_ASAP7_75t_R 1 1
  and2 AND2x2_ASAP7_75t_R 4 1
  or2 OR2x2_ASAP7_75t_R 2 1
  xor2 XOR2x2_ASAP7_75t_R 1 1
  aoi21 AOI21x1_ASAP7_75t_R 1 1
  oai21 OAI21x1_ASAP7_75t_R 1 1
  ao22 AO22x1_ASAP7_75t_R 1 1
  flop SDFHx1_ASAP7_75t_R 1 1
}

# The lane's adders each have a clock gate of their own.
if {$block eq "cre_lane"} {
  lappend spare_cluster icg ICGx1_ASAP7_75t_R 1 4
}

set spare_tie_cell TIELOx1_ASAP7_75t_R
set spare_tie_pin L

# every spare cell and its tie cell
set spare_pattern spare_*
