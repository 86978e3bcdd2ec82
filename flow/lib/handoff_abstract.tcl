# Abstract of the routed top for the chip: closed layers, M7 but for the chip's tracks, M8 and M9 as drawn

set stage handoff
source $::env(FLOW)/lib/setup.tcl
read_db $results/final/$block.odb

set block_db [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block_db getDieArea]

# closed layers
foreach layer $abstract_closed_layers {
  odb::dbObstruction_create $block_db [$tech findLayer $layer] \
    [$die xMin] [$die yMin] [$die xMax] [$die yMax]
}

# M7
# The floorplan left the router two of every three M7 tracks. Each run of
# neighbouring kept tracks is closed over the full height, wire width
# included, so that the chip's tracks between the runs stay open at the
# layer's spacing. The M7 blockage over the monitor is in the database and
# comes out with the drawn shapes.
set m7 [$tech findLayer M7]
set half_width [expr {[$m7 getWidth] / 2}]
set grid [$block_db findTrackGrid $m7]
set tracks {}
for {set i 0} {$i < [$grid getNumGridPatternsX]} {incr i} {
  lassign [$grid getGridPatternX $i] origin count step
  for {set k 0} {$k < $count} {incr k} {
    lappend tracks [expr {$origin + $k * $step}]
  }
}
set tracks [lsort -integer -unique $tracks]
set pitch [$m7 getPitchX]
set runs 0
set first [lindex $tracks 0]
set last $first
foreach x [concat [lrange $tracks 1 end] {{}}] {
  if {$x ne "" && $x - $last == $pitch} {
    set last $x
    continue
  }
  odb::dbObstruction_create $block_db $m7 [expr {max([$die xMin], $first - $half_width)}] [$die yMin] \
    [expr {min([$die xMax], $last + $half_width)}] [$die yMax]
  incr runs
  set first $x
  set last $x
}
puts "abstract: [llength $tracks] M7 tracks of the top closed in $runs runs"

write_abstract_lef -bloat_factor 0 $::env(HANDOFF_LEF)
