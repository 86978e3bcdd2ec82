# Layout picture of a stage, drawn by openroad from the stage's DEF

set block $::env(BLOCK)
set picture $::env(PICTURE)
set def [file rootname $picture].def
read_lef $::env(TECH_LEF)
foreach file [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $file
}
foreach partition $::env(PARTITIONS) {
  read_lef $::env(BUILD)/$partition/views/$partition.lef
}
read_def $def

save_image -resolution 0.1 $picture
