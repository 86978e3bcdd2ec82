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
r010,cre_link,clock,-29.8,-6328.8,0.0,239417,not run,14448,uncommitted on 6fce531,first link netlist (40170 cells); send SRAMs paired by bank; 56.16 um strip placed at 65.2%; global route stopped (67330 gcell edges short)
r011,cre_link,clock,0.0,0.0,0.0,105381,not run,14301,uncommitted on 6fce531,send SRAMs paired by flit half; 59.40 um; global route stopped (10400 gcell edges short); place -39.2 ps
r012,cre_link,clock,0.0,0.0,0.0,47877,not run,14287,uncommitted on 6fce531,column inside each SRAM pair 12.96 to 21.6 um; global route stopped (4722 gcell edges short)
r013,cre_link,clock,0.0,0.0,0.0,19354,not run,14239,uncommitted on 6fce531,16.2 um of rows under the send SRAMs (65.34 um); global route stopped (52 gcell edges short)
r014,cre_link,final,0.0,0.0,+8.8,0,0,15106,uncommitted on 6fce531,27 um under the send SRAMs (76.14 um strip at 50%); route -4.5 ps hold mended by 38 buffers in the ECO stage; +1.9 ps setup and +8.8 ps hold at final
r015,cre_link,route,-18.5,-133.5,0.0,0,0,14208,uncommitted on 6fce531,trial of 21.6 um under the SRAMs and a 25.92 um column (70.74 um); routed clean but 18.5 ps short; not taken
r016,cre_lane,final,0.0,0.0,+10.9,0,0,6135,uncommitted on 6c34157,lane sized for the placed design (5% growth): 110.16 um tall and 63.6% placed (65.2% before); +15.2 ps setup at final
r017,cre,clock,-116.2,-738.2,not timed,not run,not run,73958,uncommitted on 6c34157,supply check passes (monitor VSS joined and VDD_MON pins on M9); clock stage stopped on axi_bresp[0] and axi_rresp[0] listed as unconstrained
r018,cre,route,-72.5,-549.7,0.0,0,not run,75064,uncommitted on 6c34157,place -203.9 ps and clock -186.6 ps on scan_in ports wired unbuffered to u_lane0; detailed route stopped: no pin access on 2766 partition and monitor pins off the top's tracks
r019,cre_lane,final,0.0,0.0,+12.0,0,0,6135,uncommitted on 9781193,rows one row short of the north and south edges; 84.24 x 114.48 um sized for the routed lane (growth 1.12); +13.8 ps setup; 63.9% at final
r020,cre_link,final,0.0,0.0,+9.8,0,0,15196,uncommitted on 9781193,RTL of f03edb7; 394.848 x 76.68 um; scan pins on the north edge; ring outputs loaded with 20 fF; route -4.9 ps mended in the ECO stage; +1.0 ps setup
r021,cre,route,-57.8,-586.2,+10.0,not measured,9676,not measured,uncommitted on cd71916,trial in the flow folder: partitions on the 0.432 and 0.192 um steps reach detailed routing; partition abstracts closed 23 nm past their edges and monitor pins entered through M3; clock stage figures
r022,cre,route,0.0,0.0,+10.0,9039,not run,74494,uncommitted on f03edb7,scan ports over their partitions and link scan pins north (clock +6.4 ps); slew repair on global routes added 15160 buffers and global routing stopped (congestion)
r023,cre,route,0.0,0.0,-1.1,0,30,74759,uncommitted on f03edb7,no slew repair on global routes; 30 markers all at the monitor pins (entered from M3 under the monitor's own blockage)
r024,cre,route,0.0,0.0,+8.5,0,0,74587,uncommitted on f03edb7,M3 closed over the monitor and the M5 blockage cut into strips at the pin row; +38.9 ps extracted; 83 slew violations (70 on u_link/tx_data at up to 490 ps)
r025,cre,final,0.0,0.0,+10.6,2,0,75943,uncommitted on 9781193,link ring outputs loaded with 20 fF and lanes of r019; ECO repaired 26 slews; +3.1 ps setup at final; no limit broken; GDS merged with the partitions
r026,cre_lane,final,0.0,0.0,+9.0,1,0,6141,uncommitted on 7e35bd6,M5 straps every 4.32 um from 0.672 um and M6 straps of 0.16 um every 5.4 um; static IR 0.40% on VDD and VSS (was 2.27% and 2.19%); +15.0 ps setup
r027,cre_link,final,0.0,0.0,+8.0,3347,0,15217,uncommitted on 7e35bd6,grid of r026; static IR 0.66% on VDD and 0.64% on VSS (was 1.77% and 1.65%); +0.2 ps setup; the global route overflow on M4 and M6 under the send queue SRAMs was cleared by detailed routing
r028,cre,final,0.0,0.0,+8.0,24,0,76225,uncommitted on 7e35bd6,partitions of r026 and r027; +0.9 ps setup at final; static IR from 50 VDD and 45 VSS bump points 17.83% on VDD and 10.85% on VSS against 2%; VDD_MON 0.20%
r029,cre,final,0.0,0.0,+8.6,2,0,76552,uncommitted on b7a1aa2,port strips of 3.888 um with a fixed BUFx4 at each of the 1096 ring ports; M5-M8 and M6-M9 stacks at 0.078 um cut pitch and six cuts across; +1.2 ps setup; IR 9.19% VDD and 12.51% VSS at the M9 feed points
