# cre_lane repair settings

# Scan flops stay scan flops, and no cell is added that the scan swap could
# not handle.
set_dont_use {DFFHQx4_* DFFLQ* DHL* DLL* DFFASRHQN* ICG* *x1p*_ASAP7* *xp*_ASAP7*}
