# cre repair settings

# Scan flops stay scan flops, and no cell is added that the scan swap could
# not handle.
set_dont_use {DFFHQx4_* DFFLQ* DHL* DLL* DFFASRHQN* ICG* *x1p*_ASAP7* *xp*_ASAP7*}

# Ports wired straight to a partition pin keep their nets as they are. The
# partition buffers its own pins, and no rows lie between the link strip and
# the die edge, so a top buffer would stand far off behind the channel.
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] > 0 && [llength [lsearch -all -inline -not [lmap iterm $iterms {[[$iterm getInst] getMaster] isBlock}] 1]] == 0} {
    set_dont_touch [get_nets [$net getName]]
  }
}
