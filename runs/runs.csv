run,level,stage_reached,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc_count,area_um2,utilization_pct,note
port-01,oduxc_port,scan stitch (refused),,,,not routed,not routed,14987,,NUM_TRIB 80: 79257 cells and 23223 core_clk flops; chains of 2323 over 2000
port-02,oduxc_port,placed,18.2,0.0,17.9,not routed,not routed,10156,45.0,NUM_TRIB 40 in the first estimate of 150.1 x 157.1 um
port-03,oduxc_port,placed,-3.8,-5.5,17.0,not routed,not routed,10149,51.4,outline 143.8 x 143.6 um from the synthesized area
port-04,oduxc_port,placed,-11.4,-11.4,18.4,not routed,not routed,10149,51.4,scan inputs bounded by the shift period in func
port-05,oduxc_port,placed and repaired,37.0,0.0,18.4,not routed,not routed,10441,51.3,setup repair after placement
top-01,oduxc,placed,-656.5,-87967.3,18.1,not routed,not routed,125475,60.5,scan inputs timed at 714 ps in func
top-02,oduxc,placed,-336.6,-48120.2,15.8,not routed,not routed,125473,60.5,scan inputs bounded; no setup repair
top-03,oduxc,placed and repaired,-49.3,-3217.5,23.7,not routed,not routed,125473,60.4,repair ignored the dont-use list; SLVT 31.3%
top-04,oduxc,placed and repaired,-107.8,-8598.3,22.0,not routed,not routed,125473,60.4,repair barred from SLVT; SLVT 3.2%
top-05,oduxc,placed and repaired,-69.6,-4236.3,22.0,not routed,not routed,125474,60.4,dont-use list set for the repair; SLVT 27.1%
port-06,oduxc_port,placed and repaired,28.6,0.0,18.8,not routed,not routed,10464,51.4,RTL with the shortened crossbar arbitration; clean build
top-06,oduxc,placed and repaired,53.6,0.0,15.8,not routed,not routed,126440,60.4,shortened crossbar arbitration; SLVT 32.8%
top-07,oduxc,placed and repaired,-14.6,-187.0,15.7,not routed,not routed,126621,60.5,every SLVT cell barred in layout; SLVT 0.0%
top-08,oduxc,placed and repaired,16.7,0.0,15.8,not routed,not routed,126535,60.4,SLVT buffers barred in layout; SLVT 10.6%
port-07,oduxc_port,placed and repaired,20.0,0.0,18.7,not routed,not routed,10464,51.4,scan_en port buffer as the tree root
top-09,oduxc,placed and repaired,8.5,0.0,18.6,not routed,not routed,126535,60.4,scan_en port buffer; SLVT 11.9%
port-08,oduxc_port,clock tree,0.7,0.0,9.9,not routed,not routed,,,macro clock pins off the tree left their gates as leaves; macros at 698 ps and 4359 hold buffers
port-09,oduxc_port,detailed route,,,,0 (9 edges over the adjusted capacity),857,,,SLVT clock buffers at 200-226 ps; spacing and shorts at three macro pin edges
port-10,oduxc_port,routed and final,25.7,0.0,4.3,0 (19 edges over the adjusted capacity),0,10697,52.6,macros on a 0.432 um grid at one place on the tracks; cal_slot[6] unconstrained
top-10,oduxc,clock tree and global route,-142.7,,,0 (edges over the adjusted capacity all with free tracks),not routed,,,RVT and LVT tree: core_clk 305 ps and ring_clk 620 ps to the partitions
top-11,oduxc,global route,-105.5,,,0 (edges over the adjusted capacity all with free tracks),not routed,,,SLVT tree: 164 and 361 ps to the partitions; spine broadcasts through LVT repeaters miss
top-13,oduxc,routed and final,23.4,0.0,7.8,0 (646 edges over the adjusted capacity),0,126753,60.7,SLVT buffers free in the repairs after the tree; SLVT 38.6%
top-14,oduxc,routed and final,42.1,0.0,7.7,0,0,126710,60.6,small SLVT buffers barred from the repairs; SLVT 16.8%
top-15,oduxc,routed and final,-53.4,-4067.8,6.8,0,0,,60.7,RTL gating the egress read data register; global route -167.8 ps over 818 ends
top-17,oduxc,routed and final,-2.0,-2.0,10.3,0,0,,60.8,repair on the extracted detailed route
top-18,oduxc,routed and final,2.1,0.0,11.8,0 (1693 edges over the adjusted capacity),0,127103,60.8,more repair rounds on the extracted route aiming 3 ps; SLVT 14.3%
port-18,oduxc_port,routed and final,20.8,0.0,7.3,0 (15 edges over the adjusted capacity),0,10831,53.2,RTL reading every calendar slot bit: no unconstrained endpoint; SLVT 5.7%
top-19,oduxc,routed and final,12.2,0.0,10.0,0 (edges over the adjusted capacity all with free tracks),0,126949,60.8,RTL starting a realigned multiframe with the Cm just announced; SLVT 14.1%
top-21,oduxc,routed and final,25.2,0.0,10.0,0 (771 edges over the adjusted capacity all with free tracks),0,126961,60.8,repair on the extracted route aiming 15 ps; sign-off slack +7.6 ps setup and +9.7 ps hold
port-19,oduxc_port,routed and final,20.8,0.0,11.3,0,0,10896,53.6,repair on the extracted route added to the partition; the slew miss on the constant tree stays (signoff-02); SLVT 5.6%
top-22,oduxc,routed and final,17.9,0.0,12.1,0,0,127022,60.8,rebuilt on the views of port-19; SLVT 15.6%
port-20,oduxc_port,routed and final,16.1,0.0,11.6,0,0,10905,53.6,scan_en tree repaired before the global route with its case analysis lifted; no slew miss with the case lifted; SLVT 5.6%
top-23,oduxc,routed and final,10.0,0.0,12.5,0,0,127087,60.8,rebuilt on the views of port-20; timed flat the line outputs missed setup by 13.2 ps; SLVT 10.4%
top-24,oduxc,routed and final,15.2,0.0,12.5,0,0,,,30 ps more setup asked of the line outputs in the layout; timed flat the ring inputs missed hold by 2.2 ps
top-25,oduxc,routed and final,25.4,0.0,10.6,0,0,127182,60.9,30 ps more setup on every output and 20 ps more hold on every input in the layout; flat +16.0 ps setup and +10.6 ps hold; slack read with the margins; SLVT 16.7%
top-26,oduxc,routed and final,25.4,0.0,10.6,0,0,127182,60.9,constraints without the port driver for the views; equal to top-25 in every figure; the slice's views and the hand-off written
top-27,oduxc,routed and final,26.4,0.0,10.6,0,0,127182,60.9,scan enable tree repaired again on the routed wires with its case lifted (0.345 ns over 36 pins before); no slew over 0.32 ns with the case lifted; slack read with the layout's port margins; SLVT 16.7%
top-28,oduxc,routed and final,20.7,0.0,12.2,0,0,126912,60.7,V6 cuts of the grid's M2 to M7 stacks at a 78 nm pitch (60353 V6 spacing markers at sign-off on top-27); the lighter stacks left room that placement took: 21973 cells; slack read with the layout's port margins; SLVT 12.6%
port-21,oduxc_port,routed and final,16.0,0.0,11.4,0,0,10877,59.1,60% outline of 143.802 x 130.140 um (478 rows); sized from the routed area at freeze; static drop 1.07% at sign-off in one macro pin channel
top-29,oduxc,routed and final,16.2,0.0,12.6,0,0,115308,57.0,die 932.202 x 219.780 um with an 83.4 um spine; array registers named by word and bit in synthesis; 2344 free spine tracks
top-30,oduxc,routed and final,29.3,0.0,12.0,0,0,115298,57.0,on the views of port-22; timed flat the mf_sync input missed setup by 3.3 ps behind two hold buffers
port-22,oduxc_port,routed and final,27.4,0.0,11.0,0,0,10892,59.1,a supply pair of its own in each macro pin channel; static drop 0.46% at sign-off (signoff-07 PASS); SLVT 7.9%
top-31,oduxc,routed and final,29.3,0.0,12.0,0,0,115300,57.0,no hold margin on mf_sync; flat +27.5 ps setup and +11.0 ps hold; SLVT 16.5%
port-r01,oduxc_port_reduced,routed and final,17.6,0.0,12.1,0,0,10881,60.7,reduced revision from the base scan-inserted netlist; 13 rows off the north side (143.802 x 126.630 um)
top-r01,oduxc_reduced,routed and final,31.9,0.0,11.9,0,0,115271,63.4,reduced revision with the base partitions and the whole strip from the spine; 1718 free spine tracks (1.43 times the cut)
top-r03,oduxc_reduced,routed and final,16.8,0.0,12.3,0,0,112461,61.9,on port-r01 with the reduced partitions' LEF; 1819 free spine tracks (1.52 times the cut); die edge at 197.802 um
port-r03,oduxc_port_reduced,routed and final,20.9,0.0,11.0,0,0,10930,61.0,layout keeps the frozen logic (no remap); on the scan netlist of port-22; SLVT 6.9%
top-r06,oduxc_reduced,routed and final,29.2,0.0,12.4,0,0,112269,61.8,layout keeps the frozen logic; on port-r03; flat +20.9 ps setup and +10.4 ps hold; SLVT 14.6%
port-23,oduxc_port,routed and final,15.6,0.0,10.3,0,0,10953,59.5,RTL of 8621a9e (mend-01); 52149 cells; SLVT 4.5%
top-32,oduxc,routed and final,50.2,0.0,11.9,0,0,115431,57.0,on port-23; flat +15.6 ps setup and +10.2 ps hold; SLVT 18.1%
port-r04,oduxc_port_reduced,routed and final,22.5,0.0,10.9,0,0,10881,60.7,reduced revision from the scan netlist of port-23; 51777 cells
top-r07,oduxc_reduced,routed and final,33.2,0.0,12.2,0,0,112312,61.8,on port-r04; flat +26.0 ps setup
port-e01,oduxc_port_eco,routed and final,32.2,0.0,,0,0,10881,60.7,counter ECO on port-r04 (eco-02): 4 cells added; slack from the sign-off slack check, hold not read there
top-e01,oduxc_eco,routed and final,-141.8,-1688.0,11.9,0,0,112312,61.8,counter ECO on top-r07 with the clear on cfg_valid AND NOT rst: 16 endpoints of MF_ERR_COUNT miss; sign-off slack check (eco-02)
top-e02,oduxc_eco,routed and final,30.6,0.0,11.9,0,0,112312,61.8,counter ECO on top-r07 and port-e01 with an inverter for the clear: 2 cells added; sign-off slack check (eco-02)
