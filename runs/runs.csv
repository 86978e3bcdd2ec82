run,block,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit,note
r001,cre_lane,place,0.0,0.0,not timed,0.0995,not run,5899,uncommitted on 10e80c2,first lane netlist; worst slack +32.6 ps
r002,cre_link,place,-109.5,-3627.5,not timed,0.0993,not run,8666,uncommitted on 10e80c2,stand-in link netlist and stand-in budgets in the flow check only
r003,cre,place,-905.1,-263575.4,not timed,0.099,not run,63678,uncommitted on 10e80c2,top buffers on ports wired to partition pins
r004,cre,place,-107.9,-646.3,not timed,0.0989,not run,63202,uncommitted on 10e80c2,ports wired to partition pins left unbuffered
