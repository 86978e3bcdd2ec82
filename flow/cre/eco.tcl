# cre repair settings

# Scan flops stay scan flops, and no cell is added that the scan swap could
# not handle.
set_dont_use {DFFHQx4_* DFFLQ* DHL* DLL* DFFASRHQN* ICG* *x1p*_ASAP7* *xp*_ASAP7*}

# A port wired straight to a partition pin a few microns away keeps its net
# as it is. These are the ring pins of the link strip, which reaches the die
# edge, so a buffer would stand far off behind the channel. Longer nets, such
# as the scan ports on the north edge to the lanes, are buffered as usual.
set direct_port_distance 10.0
set microns [[ord::get_db_tech] getDbUnitsPerMicron]
set direct_nets 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 0} {
    continue
  }
  set port [$bterm getBBox]
  set near 1
  foreach iterm $iterms {
    set pin [$iterm getBBox]
    set distance [expr {abs([$pin xCenter] - [$port xCenter]) + abs([$pin yCenter] - [$port yCenter])}]
    if {![[[$iterm getInst] getMaster] isBlock] || $distance > $direct_port_distance * $microns} {
      set near 0
    }
  }
  if {$near} {
    set_dont_touch [get_nets [$net getName]]
    incr direct_nets
  }
}
puts "eco: $direct_nets port nets wired straight to a partition pin"
