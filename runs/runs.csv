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
r030,cre x2,final,+168.4,0.0,+99.5,not run,not run,not run,4801e80,two abutting tiles flat (make two-tile) at SS and FF; 548 ring wires constrained; first run on the r028 layout had +192.9/+84.4; one tile flat +17.0 ps setup at SS and +9.9 ps hold at FF
r031a,cre_link,clock,-190.5,-42691.4,+0.7,4080,not run,14954,uncommitted on 7c222cb,arrangement of r014 at 350.352 x 70.74 um (62%); global route without repair; congestion over both SRAM columns and the high pair
r031b,cre_link,clock,-72.7,-8749.4,+9.7,3953,not run,14670,uncommitted on 7c222cb,send SRAMs turned R90 with pins south; pin rows meet the crossing traffic; M4-M5 grid vias partly missing; not taken
r031c,cre_link,final,0.0,0.0,+5.5,1086,0,15241,uncommitted on 7c222cb,tx port between the SRAM pairs with the high pair at the east edge; +3.0 ps setup at final; floorplan check failed the descriptor SRAMs
r031d,cre_link,clock,-442.2,-44924.2,+0.7,62315,not run,15093,uncommitted on 7c222cb,SRAM pairs at the two ends; rx inputs and rx CRC squeezed behind the low pair; not taken
r031e,cre_link,final,0.0,0.0,+6.3,709,0,15270,uncommitted on 7c222cb,r031c with descriptor SRAMs mirrored over a 21.6 um column; +16.2 ps setup; 62.1% at final
r031f,cre_link,final,0.0,0.0,+3.6,1132,0,15237,uncommitted on 7c222cb,r031e sized with growth 1.26: 350.352 x 71.28 um; 61.5% final; +8.2 ps setup; taken
r032,cre,place,-120.2,-1825.4,not timed,not run,not run,75882,uncommitted on 7c222cb,M8/M9 1.6 um pairs every 10.8 um with via stacks and 40 um bumps fed over the pad; IR 8.22% VDD at sign-off on r029's routed top with the new grid; not taken
r033,cre,final,-69.1,-154.0,+10.2,not measured,0,73452,uncommitted on 7c222cb,first derived outline 368.496 x 247.86 um; lane 74.736 x 129.06 (+17.4 ps) and link 355.536 x 76.68 (56%); top missed only on scan ports wired across the link strip
r034,cre,final,0.0,0.0,+10.7,not measured,0,71466,uncommitted on 70653f0,reset RTL and link of r031f; lane +21.3 ps and 64%; link 355.536 x 70.74 um 61.7% +0.7 ps; top 368.496 x 245.70 um +2.5 ps; lane clock slew 91 ps at TT (sign-off)
r035,cre_link,final,0.0,0.0,+9.9,not measured,0,14788,uncommitted on f37bd68,SRAMs on clock buffers of their own; growth measured again; lane 73.872 x 130.68 um; link 352.080 x 67.50 um at 63%; die 365.040 um wide
r036,cre,final,0.0,0.0,+10.2,not measured,0,not measured,4801e80,grid with M7 stitches on the top's tracks and M6 continuing the link's straps; tile 365.040 x 243.540 um (88,902 um2); +4.2 ps setup; static IR 1.35% VDD 1.33% VSS 0.19% VDD_MON (sign-off top_ir2)
r037,cre,final,0.0,0.0,+10.8,not measured,0,not measured,203755e,AXI4 and scan outputs with 45 ps of setup margin at SS in the top's flow; flat timing +4.2 ps setup at SS and +10.1 ps hold at FF (was -27.4 ps at SS on the layout of 9931f21); +1.6 ps setup at final
r038,cre,final,0.0,0.0,+10.8,not measured,0,not measured,3491b4b,top routed repair keeps 5 ps of setup after sign-off read -0.9 ps on two write-station paths (cre_release2); +10.6 ps setup at final; release run s010 SIGNOFF PASS at +3.7 ps setup and +10.8 ps hold; flat +13.1 ps setup at SS and +10.1 ps hold at FF
r039,cre_lane,eco,0.0,0.0,+10.1,not measured,0,not measured,uncommitted on 3d82daf,release 1.1 ECO with the changed registers' cones copied from the new netlist: 105 gates added and 63 removed; -99.3 ps setup after routing; repair to +1.8 ps added 15 more and resized 44
r040,cre_lane,eco,0.0,0.0,+10.1,not measured,0,not measured,uncommitted on 3d82daf,one AND gate a register (40 cells); -81.3 ps after routing with each gate drawn to the select's loads; repair resized 61 cells and moved 8
r041,cre_lane,final,0.0,0.0,+10.1,not measured,0,not measured,4f5a2a9,gates placed by their nets of three pins or fewer; 40 added none moved resized or removed; 81 nets rerouted; +26.4 ps setup through the select's root at 41 loads; sign-off +35.6 ps
r042,cre_lane,final,0.0,0.0,+10.1,not measured,0,not measured,03b6cbc,each gate taps the select's net nearest its register; 40 added none moved resized or removed; 83 nets rerouted; +27.6 ps setup on the patched shift path; sign-off s011 +36.7 ps and +9.9 ps hold
r043,cre_lane,final,0.0,0.0,+10.1,not measured,0,not measured,uncommitted on 87ebd6f,release 1.2 spares with the first plan (2 AND2 and 1 OR2 a cluster): 27 clusters and 439 spares; utilization 63.43% to 63.95%; timing as release 1.1
r043,cre_link,final,0.0,0.0,+10.3,not measured,0,not measured,uncommitted on 87ebd6f,release 1.2 spares with the first plan: 79 clusters and 1264 spares; utilization 62.72% to 63.32%; +8.8 ps setup as release 1.1
r043,cre,final,0.0,0.0,+10.8,not measured,0,not measured,uncommitted on 87ebd6f,release 1.2 spares with the first plan: 104 clusters and 1664 spares in the top's rows; +11.0 ps setup (release 1.1 +10.6 ps)
r044,cre_lane,final,-1.8,-1.8,+10.1,not measured,0,not measured,uncommitted on 87ebd6f,metal-only ECO of release 1.1's change on release 1.0's lane with the first plan: 19 AND2 and 21 NAND2 with an inverter; 117 nets rerouted; the worst path through a pair missed setup
r045,cre_lane,final,0.0,0.0,+10.1,not measured,0,not measured,f4949d1,release 1.2 spares with 4 AND2 and 2 OR2 a cluster: 27 clusters and 520 spares; utilization 63.43% to 64.02%; +27.6 ps setup as release 1.1
r045,cre_link,final,0.0,0.0,+10.3,not measured,0,not measured,f4949d1,release 1.2 spares: 79 clusters and 1501 spares; utilization 62.72% to 63.40%; +8.8 ps setup as release 1.1
r045,cre,final,0.0,0.0,+10.8,not measured,0,not measured,f4949d1,release 1.2 spares: 104 clusters and 1976 spares; +10.4 ps setup (release 1.1 +10.6 ps)
r046,cre_lane,final,0.0,0.0,+10.1,not measured,0,not measured,f4949d1,metal-only ECO of release 1.1's change with the second plan: 40 spare AND2 of 13 clusters at 10.1 um mean and 15.7 um worst from their registers; 96 nets rerouted; M2 to M6 and V1 to V5 changed; +1.9 ps setup; sign-off s016 +12.7 ps
r047,cre_lane,final,-20.4,-171.9,not timed,not measured,not run,not measured,uncommitted on 26f67c4,release 1.2's routed lane timed at 666 ps by STA only (make grade-measure); worst class adder stages (13 endpoints); SRAM read +165.8 ps
r047,cre_link,final,-26.7,-2750.0,not timed,not measured,not run,not measured,uncommitted on 26f67c4,release 1.2's routed link at 666 ps by STA only; CRC and header 170 endpoints at -26.7 ps; partition ports 209 at -11.0 ps through four hold buffers
r047,cre,final,-37.6,-3912.1,not timed,not measured,not run,not measured,uncommitted on 26f67c4,release 1.2's routed top at 666 ps by STA only; partition ports -37.6 ps and bus stations -33.4 ps in the write stations spread over the die; tile flat -35.1 ps
r048,cre_lane,final,0.0,0.0,+10.1,not measured,0,not measured,uncommitted on 7fce3d2,release 2.0 first build at 666 ps with the base outline and spares placed after global placement; +26.6 ps setup; SLVT 4.4%
r048,cre_link,final,0.0,0.0,+9.8,not measured,0,not measured,uncommitted on 7fce3d2,release 2.0 first build; +3.9 ps setup on send data behind four hold buffers; SLVT 13.5%
r049,cre_lane,final,0.0,0.0,+10.0,not measured,0,not measured,54c5dc1,partition inputs take a 25 ps shortest outside path; +21.3 ps setup; SLVT 3.6%
r049,cre_link,final,0.0,0.0,+9.4,not measured,0,not measured,54c5dc1,partition inputs take a 25 ps shortest outside path; +10.3 ps setup; SLVT 13.6%
r049,cre,final,-56.2,-1473.8,+10.4,not measured,0,not measured,54c5dc1,top on the partitions of r049; write station read pointer to presented data -56.2 ps through 19 buffers; stations spread over the die (their regions matched no instance); SLVT 9.7%
r050,cre,route,not timed,not timed,not timed,6.2% of the die over 100% (326% at 159.6 34.2 um),not run,not measured,uncommitted on 54c5dc1,stations' registers held to their regions; +7.3 ps after the tree; global routing failed on the multiplexers left by the centre column
r051,cre,final,0.0,0.0,+10.1,not measured,0,not measured,uncommitted on 54c5dc1,stations held with every cell whose loads all lie in them; +11.5 ps setup; SLVT 3.9%; spares up to 31.0 um from registers (clusters pushed out of the regions)
r052,cre,final,-7.1,-7.1,-8.2,not measured,0,not measured,uncommitted on 54c5dc1,spare clusters join the region they fall in; registers within 13.1 um; -7.1 ps on tx_data and -8.2 ps hold at FF on rx_data into the link (the link's 25 ps shortest input path also on its ring inputs)
r053,cre_link,final,0.0,0.0,+9.0,not measured,0,not measured,37a98dd,ring ports 400 ps in with shortest path zero and 430 ps out; +3.5 ps on tx_data from registers clocked 40 ps after the mean; SLVT 12.6%
r053,cre,final,0.0,0.0,+10.7,not measured,0,not measured,37a98dd,+3.0 ps on tx_data through the top's port buffer; reg_clk registers up to 17.6 um from a cluster
r054,cre_link,final,0.0,0.0,+9.5,not measured,0,not measured,uncommitted on 59766d7,ring outputs 435 ps (445 ps missed by 1.3 ps); +4.5 ps; extra clusters for registers beyond 12 um in squares of half the pitch
r054,cre,final,-3.2,-4.9,+12.0,not measured,0,not measured,uncommitted on 59766d7,-3.2 ps on lane 0's send data into the link
r055,cre_lane,final,0.0,0.0,+10.2,not measured,0,not measured,uncommitted on 59766d7,repair aims: top 15 ps and ring outputs 20 ps inside the tile budget; link 12 ps; lane +24.8 ps; 73 clusters (7.0% of cells)
r055,cre_link,final,0.0,0.0,+9.2,not measured,0,not measured,uncommitted on 59766d7,+8.2 ps; 166 clusters (6.2% of cells); utilization 64.1% over the 62% target by more than 2 points
r055,cre,final,0.0,0.0,+12.5,not measured,0,not measured,uncommitted on 59766d7,+13.5 ps; 129 clusters (6.0% of cells)
r056,cre_lane,final,0.0,0.0,+8.7,not measured,0,not measured,uncommitted on 59766d7,extra clusters only beyond 13 um: 39 clusters; registers within 13.2 um; utilization 64.2%; +19.6 ps
r056,cre_link,final,-2.9,-4.8,+7.1,not measured,0,not measured,uncommitted on 59766d7,130 clusters; utilization 63.8%; -2.9 ps on tx_data from registers clocked 57 ps after the mean
r056,cre,final,0.0,0.0,+9.8,not measured,0,not measured,uncommitted on 59766d7,98 clusters; registers within 13.6 um; +3.4 ps on an AXI4 read data input behind nine hold buffers
r057,cre_link,final,0.0,0.0,+5.5,not measured,0,not measured,uncommitted on 59766d7,ring outputs 440 ps with the repair aiming 15 ps inside; +2.1 ps on an rx CRC path launched 36 ps late
r057,cre,final,-19.8,-22.2,+10.9,not measured,0,not measured,uncommitted on 59766d7,-19.8 ps on rx_data[339] into the link; the link's registers clocked 28 ps before the top's mean
r058,cre_link,final,0.0,0.0,+9.0,not measured,0,not measured,uncommitted on 59766d7,clock wires on M5 and M6; +2.8 ps on the rx CRC (tx_header +8.7 ps); a trial SLVT swap of 220 cells on the worst paths gave +10.9 ps by STA
r058,cre,route,not timed,not timed,not timed,1 gcell at 102%,not run,not measured,uncommitted on 59766d7,clock wires on M5 and M6 at the top left one gcell over and global routing stopped; the top keeps M2 to M7 for its clock
r059,cre_lane,final,0.0,0.0,+8.7,not measured,0,3326.7,0437f33,spares 39 clusters within 13.2 um; utilization 64.2%; SLVT 2.3%; +19.6 ps setup
r059,cre_link,final,0.0,0.0,+9.0,not measured,0,7946.3,0437f33,SLVT swap of 220 cells on paths within 15 ps; +10.8 ps setup; SLVT 13.7%; utilization 63.5%; one register 15.1 um from its cluster
r059,cre,final,0.0,0.0,+10.3,not measured,0,not measured,0437f33,+8.0 ps setup on rx_data into the link; SLVT 3.6%; south strip 70.9% full; flat +15.3 ps setup and +9.0 ps hold; two tiles +139.6 and +83.4 ps
r060,cre_lane,final,0.0,0.0,+9.5,not measured,0,not measured,ff9b4bc,every pin back where release 1.2 has it; +24.9 ps; 46 clusters within 12.9 um
r060,cre_link,final,-0.9,-0.9,+9.1,not measured,0,not measured,ff9b4bc,release 1.2's pins; -0.9 ps on tx_data[163] against 440 ps with every cell of the path SLVT; swap takes launching registers too
r060,cre,final,0.0,0.0,+7.2,not measured,0,not measured,ff9b4bc,release 1.2's pins; +11.2 ps on tx_data[163] against the tile's 360 ps
r061,cre_lane,final,0.0,0.0,+9.5,not measured,0,not measured,52bec9d,release 2.0 layout; +24.9 ps; SLVT 5.3%; 46 clusters within 12.9 um
r061,cre_link,final,0.0,0.0,+9.1,not measured,0,not measured,52bec9d,release 2.0 layout; ring outputs 435 ps with repair aiming at 455 ps; +5.4 ps; SLVT 13.1%; 134 clusters within 13.2 um
r061,cre,final,0.0,0.0,+10.4,not measured,0,not measured,52bec9d,release 2.0 layout; +15.1 ps; SLVT 5.3%; 99 clusters within 13.4 um; every top pin as in release 1.2
r062,cre_link,final,0.0,0.0,+9.1,not measured,0,not measured,670c43b,a last routed repair with scan_en and test_mode free mended 16 pins of the scan enable tree (sign-off read 0.360 ns against 0.32 ns on r061); +5.4 ps; the timing model then read rx_data 38.3 ps from flat timing and the change was taken back (21dc6e3)
r063,cre_link,final,0.0,0.0,+9.1,not measured,0,not measured,see runs/r063-scan-enable-slew.rst,the scan enable tree's drivers whose nets end over 290 ps with the case analysis lifted take their SLVT twin in the eco stage (2 INVx1); worst tree slew 372.7 to 288.2 ps in the flow; +5.4 ps unchanged; views and every other cell equal to r061's
r064,cre_lane,final,-11.0,-11.0,+8.3,not measured,0,not measured,uncommitted on b6d0131,release 2.1's first gates; issue_valid pin into a gate 166 ps early in the tree; SLVT 11.6%
r064,cre_link,final,-42.8,-1217.9,-1.7,not measured,0,not measured,uncommitted on b6d0131,gates enabled from the lanes' send_valid and rx_valid pins; SLVT 14.5%
r064,cre,final,-121.2,-3289.6,-5.2,not measured,0,not measured,uncommitted on b6d0131,lane0 send_data to the link; partitions' views gave gate pins as the shortest clock path; tile registers spread 100 ps
r065,cre_lane,final,+32.2,0.0,+10.1,not measured,0,not measured,uncommitted on b6d0131,no gate enabled from a pin; SLVT 7.3%
r065,cre_link,final,-23.5,-2907.1,+1.4,not measured,0,not measured,uncommitted on b6d0131,issue_data outputs behind gates 40 ps late; SLVT 12.9%
r065,cre,final,-46.3,-18029.5,-1.9,not measured,0,not measured,uncommitted on b6d0131,rx_data into the link; per-entry W FIFO gates from store_valid
r066,cre_lane,final,+18.7,0.0,+9.8,not measured,0,not measured,uncommitted on b6d0131,views' shortest clock path from the registers; SRAMs on register leaves; SLVT 3.6%
r066,cre_link,final,-11.3,-291.8,-0.6,not measured,0,not measured,uncommitted on b6d0131,tx_data outputs from gated registers 40 ps late; SLVT 14.4%
r066,cre,final,-97.1,-19850.7,-2.0,not measured,0,not measured,uncommitted on b6d0131,W FIFO entry gates on the write pointer; lanes 425 to 505 ps flat
r067,cre,final,-38.7,-7908.4,-12.8,not measured,0,not measured,uncommitted on b6d0131,top tree keeps levels through gates; rx_data into the link 39 ps
r068,cre_link,final,-2.0,-13.4,+3.7,not measured,0,not measured,uncommitted on b6d0131,tx output registers on the free clock; send CRC to tx header; SLVT 12.8%
r068,cre,final,-105.9,-18317.7,+1.2,not measured,0,not measured,uncommitted on b6d0131,W FIFO gates per quarter entry; tree skew 56 ps
r069,cre,final,-50.1,-2102.1,+0.3,not measured,0,not measured,uncommitted on b6d0131,one W FIFO gate per station on write_open; top's own registers within 31 ps; lanes 389 to 450 ps flat
r070,cre,final,-108.8,-998.5,+3.0,not measured,0,not measured,uncommitted on b6d0131,top tree without skew on purpose; lanes 0 2 3 40 ps late
r071,cre_lane,final,+19.1,0.0,+8.2,not measured,0,not measured,uncommitted on b6d0131,lane tree without skew on purpose: registers 162 to 210 ps; SLVT 3.6%
r071,cre_link,final,+2.0,0.0,+2.4,not measured,0,not measured,uncommitted on b6d0131,link tree without skew on purpose; repair 20 ps inside; SLVT 13.3%; sign-off +5.8 ps
r071,cre,final,-23.9,-48.3,+1.2,not measured,0,not measured,uncommitted on b6d0131,rebuilt after the views were hashed by every timing stage; scan_in to u_axi 33 ps
r072,cre,final,-80.6,-620.0,+3.7,not measured,0,not measured,uncommitted on 7de9e6b,chains start on an ungated register; taken back
r073,cre,final,-37.7,-98.7,-4.8,not measured,0,not measured,uncommitted on 7de9e6b,top repair 30 ps inside; taken back
r074,cre_lane,final,+18.4,0.0,+8.9,not measured,0,not measured,054c240,lane outputs closed 20 ps inside 400 ps; sign-off +22.8 ps setup +7.4 ps hold
r074,cre_link,final,+2.0,0.0,+5.1,not measured,0,not measured,054c240,hold repair 10 ps; sign-off +5.7 ps setup +4.7 ps hold; with 15 ps (discarded) +5.6 and +4.0 ps and the top -107.5 ps
r075,cre,final,+15.4,0.0,+3.1,not measured,0,not measured,054c240,top hold repair 20 ps; sign-off of r074's top +17.3 ps setup +2.7 ps hold
p001,tile,power,not timed,not timed,not timed,not measured,not run,not measured,df64bf6,release 2.0 power on a4c9c75's layouts: logic 113.2 mW workload 81.1 mW idle (lane 11.945/7.935 link 37.044/25.189 top 28.381/24.176)
s028,cre_lane,signoff,+22.8,0.0,+7.4,not measured,0,3409.5,39e9cf6,cre_lane_lp --record SIGNOFF PASS; power 32.821 mW (logic 6.063); utilisation 65.07%
s029,cre_link,signoff,+5.7,0.0,+4.7,not measured,0,not measured,39e9cf6,cre_link_lp --record SIGNOFF PASS; power 66.204 mW (logic 22.197); hold under the release's +5 ps
s030,cre,signoff,+9.0,0.0,+2.7,not measured,0,7660.8,39e9cf6,cre_lp --record SIGNOFF PASS with [frozen] and goals; power 207.121 mW (own 8.021); hold under the release's +5 ps
p002,tile,power,not timed,not timed,not timed,not measured,not run,not measured,39e9cf6,release 2.1 power: logic 54.47 mW workload (51.9% below 2.0) 16.22 mW idle (14.3% of 2.0's workload); idle lane 1.241 link 8.072 top 3.182
m002,tile,clock,not timed,not timed,not timed,not measured,not run,not measured,39e9cf6,clock measure of release 2.1: lane 205-227 link 251-287 (spread 35.9) tile 354-393 ps at SS; scan enable and test mode trees 58.9 ps margin or more
r076,cre_lane,final,+18.4,0.0,+8.9,not measured,0,not measured,uncommitted on bdb3762,SLVT to LVT at 60 ps (first version; views moved 0.26 ps in the clock pin's shortest period at FF and TT); SLVT 3.3%
r076,cre_link,final,+1.3,0.0,+10.1,not measured,0,not measured,uncommitted on bdb3762,SLVT to LVT at 60 ps and a second hold repair: 1260 buffers; utilization 65.5%; views changed throughout; taken back
r076,cre,final,-1.6,0.0,+7.8,not measured,0,not measured,uncommitted on bdb3762,placed anew on r076's views; SLVT to LVT 1643 cells; second hold repair from -1.8 ps; tile SLVT 6.7%
r077,cre_lane,final,+18.4,0.0,+8.9,not measured,0,not measured,d142546,SLVT to LVT at 60 ps away from the views' paths and their neighbours: 117 cells; views equal to r074's; SLVT 5.1%
r077,cre_link,final,+2.0,0.0,+5.1,not measured,0,not measured,d142546,SLVT to LVT: 673 cells; views differ from r074's by 0.01 ps in 4 entries; SLVT 12.1%
r077,cre,final,+12.9,0.0,+19.2,not measured,0,not measured,d142546,placement tree and routing equal to r075's; SLVT to LVT 1628 cells; second hold repair 8.8 to 19.1 ps; sign-off (slack only) +8.9 ps setup +17.7 ps hold; tile SLVT 7.3%
r078,cre_link,final,+2.0,0.0,+6.4,not measured,0,not measured,uncommitted on d142546,a buffer ahead of each of 4 scan inputs under 8 ps; views' area and clock figures moved; taken back
r078,cre,final,+3.7,0.0,+19.2,not measured,0,not measured,uncommitted on d142546,placed anew on r078's link views; taken back
r079,cre_link,final,+2.0,0.0,+6.4,not measured,0,not measured,8b6f673,4 SLVT registers launching hold paths under 8 ps to LVT; views differ from r074's by 0.01 ps in 5 entries; flat timing +3.3 ps setup +6.4 ps hold
r079,cre,final,+12.9,0.0,+19.2,not measured,0,not measured,8b6f673,placement tree and routing equal to r075's; the release's layouts with r077's lane
s031,cre_lane,signoff,+22.8,0.0,+7.4,not measured,0,3409.5,4405c58,make signoff RELEASE=2.1 of a clean clone; cre_lane_lp --record SIGNOFF PASS; power 32.818 mW (logic 6.060); utilisation 65.07%
s031,cre_link,signoff,+5.7,0.0,+6.1,not measured,0,8311.2,4405c58,make signoff RELEASE=2.1 of a clean clone; cre_link_lp --record SIGNOFF PASS; power 66.174 mW (logic 22.168); utilisation 65.08%
s031,cre,signoff,+8.9,0.0,+17.7,not measured,0,7677.6,4405c58,make signoff RELEASE=2.1 of a clean clone; cre_lp --record SIGNOFF PASS with [frozen] levels and goals; power 207.103 mW (own 8.003); every own check passed; 7098 s
p003,tile,power,not timed,not timed,not timed,not measured,not run,not measured,4405c58,release 2.1 power in s031: logic 54.41 mW workload (51.9% below 2.0) 16.16 mW idle (14.3% of 2.0's workload); idle lane 1.240 link 8.060 top 3.142
m003,tile,clock,not timed,not timed,not timed,not measured,not run,not measured,4405c58,clock measure of release 2.1 in s031: lane 205-227 link 251-287 (spread 35.9) tile 354-393 ps at SS; scan enable and test mode trees 58.9 ps margin or more
r080,cre_link,final,-3.7,not measured,+3.1,not measured,0,not measured,uncommitted on be5a4d2,scratch clone: hold repair behind the tree and on routes at 5 ps (was 10) and 8 ps in the eco stage; 6903 hold buffers against 7105; design area 15312 against 15342 um2; taken back
r081,cre_link,final,+11.7,0.0,+11.0,not measured,0,not measured,uncommitted on caf23c8,scratch clone: each chain stripe walked one clock gate's group at a time (scan_group_by_gate); 5366 hold buffers against 7105 (scan inputs 550 against 2726); design area 15321 against 15342 um2; SLVT 15.3%; top not built
r082,cre_lane,final,+18.4,0.0,+8.9,not measured,0,6256,68459c1,release 2.3 (make fix): release 2.1's settings; the lane's RTL and flow figures are release 2.1's; sign-off timing +22.8/+7.4
r082,cre_link,final,+1.4,0.0,+8.1,not measured,0,15452,68459c1,release 2.3: the sequencer mend; worst paths tx header and rx CRC as in 2.1; 66% utilization in the flow report; sign-off timing +3.0/+7.7; flat +1.4 SS setup +8.1 FF hold
r082,cre,final,+6.8,0.0,+20.0,not measured,0,70669,68459c1,release 2.3: the AXI4 manager mend; sign-off timing +9.3/+18.8; hand-off SDCs of 990004c's script fail the budget check (120 findings) and of 3bd49c8's pass (31548 delays); timing model within 3.2/2.8 ps
p004,partitions,power,not timed,not timed,not timed,not measured,not run,not measured,68459c1,release 2.3 partitions at their own workload (--only power): lane 32.818 link 66.370 mW; rounded up into cre_fix.toml
s032,cre_lane,signoff,+22.8,0.0,+7.4,not measured,0,not measured,0d6cf34,make signoff RELEASE=2.3 of a clean clone; cre_lane_fix --record SIGNOFF PASS; power 32.818 mW; DEFs equal r082's
s032,cre_link,signoff,+3.0,0.0,+7.7,not measured,0,not measured,0d6cf34,cre_link_fix --record SIGNOFF PASS; power 66.370 mW; utilization 65.5% a listed miss; setup under the release's +5 ps a listed miss
s032,cre,signoff,+9.3,0.0,+18.8,not measured,0,not measured,0d6cf34,cre_fix --record SIGNOFF PASS with [frozen] levels and goals; power 207.118 mW; flat +1.4/+8.1; two tiles +142.4/+91.6; hand-off SDC check and timing model pass; 11456 s
p005,tile,power,not timed,not timed,not timed,not measured,not run,not measured,0d6cf34,release 2.3 power in s032: logic 54.52 mW workload (51.8% below 2.0) 16.33 mW idle (14.4% of 2.0's workload); idle lane 1.240 link 8.192 top 3.183
m004,tile,clock,not timed,not timed,not timed,not measured,not run,not measured,0d6cf34,clock measure of release 2.3 in s032: lane 205-227 link 253-291 (spread 38.1) tile 340-385 ps at SS; scan enable and test mode trees 85.0 ps margin or more
p006,partitions,power,+70.8,0.0,+7.4,not measured,not run,not measured,059e7cb,release 2.4 configurations on release 2.3's layouts (--only timing power goals sdc): lane at 714 ps setup +70.8 hold +7.4 power 31.528 mW; link setup +51.0 hold +7.7 power 63.854 mW; rounded up into cre_fix_1400.toml (a56effa); top --only timing sdc +57.3/+18.8; flat +49.4/+8.1 and two tiles +190.4/+91.6 at 714 ps; hand-off at 714 ps 31548 delays equal and timing model 3.2/2.8 ps
s033,cre_lane,signoff,+70.8,0.0,+7.4,not measured,0,not measured,a56effa,make signoff (release 2.4 at 714 ps) of a clean clone; cre_lane_fix_1400 --record SIGNOFF PASS; power 31.528 mW; IR 0.55%; DEFs equal r082's and s032's
s033,cre_link,signoff,+51.0,0.0,+7.7,not measured,0,not measured,a56effa,cre_link_fix_1400 --record SIGNOFF PASS; power 63.854 mW; IR 0.68%; utilization 65.5% a listed miss
s033,cre,signoff,+57.3,0.0,+18.8,not measured,0,not measured,a56effa,cre_fix_1400 --record SIGNOFF PASS with levels and goals (89.6 GB/s; 88902 um2); power 199.096 mW; IR 1.11%; flat +49.4/+8.1; two tiles +190.4/+91.6; four-state bench 12 of 12 at 0.714 ns; hand-off at 714 ps 31548 delays equal and timing model 3.2/2.8 ps; 10427 s
m005,tile,clock,not timed,not timed,not timed,not measured,not run,not measured,a56effa,clock measure of release 2.4 at 714 ps in s033: lane 205-227 link 253-291 (spread 38.1) tile 340-385 ps at SS as m004; scan enable and test mode trees 85.0 ps margin or more
