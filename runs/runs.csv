run,block,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit,note
r001,cre_lane,place,0.0,0.0,not timed,0.0995,not run,5899,uncommitted on 10e80c2,first lane netlist; worst slack +32.6 ps
r002,cre_link,place,-109.5,-3627.5,not timed,0.0993,not run,8666,uncommitted on 10e80c2,stand-in link netlist and stand-in budgets in the flow check only
r003,cre,place,-905.1,-263575.4,not timed,0.099,not run,63678,uncommitted on 10e80c2,top buffers on ports wired to partition pins
r004,cre,place,-107.9,-646.3,not timed,0.0989,not run,63202,uncommitted on 10e80c2,ports wired to partition pins left unbuffered
r005,cre_lane,place,0.0,0.0,not timed,not run,not run,5905,uncommitted on 7f72fba,rerun check: two runs at THREADS=4 gave byte-identical netlist and DEF (+33.9 ps)
r006,cre_lane,clock,0.0,0.0,+10.0,not run,not run,6014,uncommitted on 7f72fba,SRAM clock pins left on the source net (filter matched nothing); +25.5 ps setup
r007,cre_lane,clock,0.0,0.0,+10.0,not run,not run,6080,uncommitted on 7f72fba,SRAM clock pins on ungated register leaves; +5.8 ps setup; 1763 hold cells
r008,cre_lane,final,0.0,0.0,+11.8,0,0,6122,uncommitted on 7f72fba,routed and extracted at SS and FF; +16.7 ps setup; GDS; equivalent to RTL
r009,cre,floorplan,not timed,not timed,not timed,not run,not run,not measured,uncommitted on 7f72fba,stand-in link and placed views; stopped by the supply check: monitor VSS pin cut off from the grid
