run,level,stage,rtl,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,utilization_pct,note
port-synth-01,rap_port,synthesis,0ea6b54,-1388.7,-4815.9,,,,3133.4,,rst_ring_n's 2.5 ns budget counted into the 1111 ps crossing bound
port-synth-02,rap_port,synthesis,0ea6b54,-70.2,-1357.0,,,,3141.0,,22194 cells at REQ_QUEUE_DEPTH 16; worst path from rst_px_n
port-depth-01,rap_port,synthesis,0ea6b54,,,,,,,,REQ_QUEUE_DEPTH 8 to 24; 15 is nearest to 22000 cells
port-place-01,rap_port,global placement,0ea6b54,51.2,0.0,27.9,0.0995,,3775,61.4,outline 84.672 x 76.680 sized without port buffers; SLVT BUFx3 port buffers
port-place-02,rap_port,global placement,0ea6b54,,,,,,3761,60.1,outline 85.536 x 77.220; placed check failed on utilization; timing not kept
port-place-03,rap_port,global placement,0ea6b54,30.5,0.0,43.6,0.0989,,3759,57.6,outline 87.264 x 78.840 counting port buffers taps and placement growth
port-place-04,rap_port,global placement,0ea6b54 and later edits,32.9,0.0,44.8,0.0996,,3774,57.8,21929 cells; equivalence with the RTL proved
port-depth-02,rap_port,synthesis,216f2de,,,,,,,,REQ_QUEUE_DEPTH 14 to 18; 16 is nearest to 22000 cells
port-place-05,rap_port,global placement,216f2de,39.0,0.0,43.9,0.0984,,3749,57.5,21865 cells synthesized; placed check and equivalence with the RTL pass
top-0,rap_top,floorplan,stand-in netlist,,,,,,,,trunk structure on the partition's views with a stand-in top netlist: 226.3 ps and 10.8 ps spread at SS
top-1,rap_top,global placement,02d68a4,12.8,0.0,,0.0983,,8992,60.4,clk_px group after setup repair (-264.8 ps without it); scan_clk reaches clk_px through the OA222 root mux; global route 13% of the die over capacity at the inner banks; trunk SLVT 210.5 ps
top-2,rap_top,global placement,02d68a4,-154.5,-398.2,,0.0986,,,,all banks facing the center: inner banks as full; 85239 tracks over 115%; clk_px from itself -42.5 ps; not taken
top-3,rap_top,global placement,02d68a4,-168.1,-465.0,,,,,,30% density limits in the south channel and the band: 124583 tracks over 115%; clk_px from itself -56.1 ps; not taken
top-4,rap_top,global placement,0691836,-7.9,-14.9,,0.0990,,8682,60.1,clk_px from itself +104.1 ps and clk_d2d +91.1 ps; the failing ends are scan_clk-launched; global route 11% of the die over capacity at the inner banks; trunk 210.5 ps and 8.4 ps spread; placement grid and macros pass
port-scan-01,rap_port,global placement,216f2de,39.0,0.0,19.2,0.0984,,3750,57.5,chains of 2838 and 2838 flops with one lockup latch into clk_ring and the synchronizers' stages together; the old stitch had 48 tree changes without a lockup; shift simulation passes
top-scan-01,rap_top,global placement,97c30ae,-172.5,-1401.4,,0.0989,,,60.7,stitched after an untimed placement then a second global placement; 16 chains of 3437 or 3438 flops shift; not taken
top-scan-02,rap_top,global placement,97c30ae,-40.1,-268.1,,0.0996,,,60.0,reference without scan swap or stitch; movable cell area 8525 um2
top-scan-03,rap_top,global placement,97c30ae,-96.2,-891.1,,0.0989,,,60.7,stitched after the timing-driven placement; 21 top lockup latches; 16 chains of 3437 or 3438 flops shift; movable cell area 9343 um2; taken
port-cts-01,rap_port,clock tree,216f2de,33.4,0.0,10.1,,,3834,58.8,both corners at once on placement wires; clk_px 180 buffers in 3 levels and clk_ring 1 buffer; clk_ring 103 ps ahead of clk_px
port-route-01,rap_port,global route,216f2de,34.8,0.0,5.6,0,0,3858,59.1,no overflow after the first routes (3 tracks on 2 gcell edges); +43.0 and +11.8 ps after repair; detailed route ends with 0 violations
port-final-01,rap_port,routed,216f2de,50.1,0.0,15.9,0,0,3881,59.5,extracted after 305 hold buffers on the routed wires; full sign-off FAIL: setup +54.6 ps and hold +15.4 ps in func; shift hold and removal -79.4 ps across the clk_ring and clk_px trees
port-cts-02,rap_port,clock tree,216f2de,36.1,0.0,10.1,,,3833,58.7,clk_ring delayed at its root by 5 buffers to within 3.3 ps of clk_px at SS
port-route-02,rap_port,global route,216f2de,34.6,0.0,5.1,0,0,3857,59.1,no overflow after the first routes (3 tracks on 2 gcell edges); +52.6 and +11.5 ps after repair; detailed route ends with 0 violations
port-final-02,rap_port,routed,216f2de,62.0,0.0,13.9,0,0,3880,59.5,extracted; clk_px 162 to 201 ps and clk_ring 167 to 196 ps at SS with the derates
port-cts-03,rap_port,clock tree,216f2de,35.1,0.0,10.0,,,3829,58.7,placed again with the committed stitch (one lockup latch into clk_ring); clk_ring 3.5 ps behind clk_px at SS behind 5 buffers
port-route-03,rap_port,global route,216f2de,33.5,0.0,2.7,0,0,3852,59.0,no overflow after the first routes (4 tracks on 3 gcell edges); +42.2 and +10.6 ps after repair; detailed route ends with 0 violations
port-final-03,rap_port,routed,216f2de,46.6,0.0,13.2,0,0,3878,59.4,extracted; 1164 hold buffers in all; the DEF and GDS that build/port holds now
top-5,rap_top,global placement,97c30ae,-87.6,-3128.4,,0.0939,,9499,60.8,pair columns 48.11 um with regions for both pairs and the arbiter; L0 paths meet; the waiter lists pushed out of the center fail; 30320 tracks over 115% and 1270 gcell edges short
top-6,rap_top,global placement,97c30ae,-2.2,-2.2,,0.0946,,9437,60.8,region for the waiter lists; the one failing end is a scan lockup latch far from u_port6; functional worst +6.4 ps; clk_d2d +16.6 ps; 11986 tracks over 115% and 7 gcell edges short
top-7,rap_top,global placement,97c30ae,-24.5,-224.7,,0.0955,,9523,60.8,pair columns at 45% (58.81 um); clk_d2d -24.3 ps; 8666 tracks over 115% and no gcell edge short; placement grid and macros pass; taken
top-8,rap_top,global placement,8e1f80b,-70.2,-3538.5,,0.0932,,9551,60.9,stages of top-7 on the claim in the pair; columns 60.26 um; clk_d2d -70.8 ps; worst pair 1 L2 to the fan-out in the bay and the remote unit pushed out of it; 3702 tracks over 115% and no gcell edge short
top-9,rap_top,global placement,8e1f80b,-51.1,-2319.6,,0.0960,,9675,61.0,region for the remote unit over the bay; clk_d2d +65.9 ps; worst pairs L2 to the fan-out descriptors; ring reset to u_port7 -61.4 ps in the path delay group; 3972 tracks over 115% and no gcell edge short; taken
top-10,rap_top,clock tree,f84b5b0,-146.3,-3426.1,10.0,,,,61,routed partition views from synthesis on; placed clk_px +3.0 ps; RVT trees below the gates 248 to 356 ps; gate enables from the ungated tree; scan input into a d2d flop and an entry latch far from u_port7
top-11,rap_top,clock tree,f84b5b0,-175.6,-605.4,10.0,,,,61,SLVT trees (lookup 220 to 255 ps); enable registers on the trunk at their gates; chains start on px flops; 12 failing ends: fan-out and issue gate enables from the waiter lists' refill and L2 results; 4644 hold buffers
top-12,rap_top,clock tree,fff2076,0.3,0.0,9.3,,,,61,gate enables from the units' own state; 2784 hold buffers; flat shift hold -133.1 ps inside u_port1 (ring tree 163 to 367 ps deep; west pair's gates 76 ps late behind an entry latch at u_port4)
top-13,rap_top,global route,fff2076,-175.3,-20910.8,10.0,,,,61,ring trunk; first global route after the tree: 4005 nets against 3698 tracks across the outer banks; GRT-0232 after repair; detailed routing not started
port-final-04,rap_port,sign-off,f84b5b0,48.1,0.0,2.1,0,0,3848,59.0,full sign-off recorded on the layout of port-final-03: FAIL on mutants alone (23 of 30) and the stale record row
top-14,rap_top,global route,fff2076,-265.2,-117825.5,10.0,,,,57,north strip a 23.49 um logic area (die 798.55 x 165.24 um); global route without gcell edges short; repair on global routes taken back for hold; broadcast retry mask and pair 1 to center paths fail
top-15,rap_top,routed,fff2076,-20.2,-392.1,13.3,,0,,57,core inset three rows and a 0.16 um trunk: no router fault; routed trunk 256.5 ps and 56.0 ps spread; GDS not signed off
port-final-05,rap_port,routed,7f8c125,81.4,0.0,13.2,0,0,3875,59,retry round-robin fix from synthesis to routed views; not signed off
top-16,rap_top,routed,7f8c125,-56.4,-1801.7,10.8,,0,,57,top-15's scripts on port-final-05: no router fault; trunk 267.4 ps and 74.9 ps spread; flat func SS -62.4 ps, shift hold -128.5 ps; the README's picture
top-17,rap_top,routed,7f8c125,-60.2,-2203.0,,,0,,57,trial: trunk nets given a greatest length so that the router takes them first; routed trunk 323.9 ps and 132.4 ps spread, worse than top-16; not kept
top-14s,rap_top,sign-off,fff2076,-84.4,,-83.3,,384,,57,sign-off of top-14's routed layout (configuration c835fd0): FAIL on size, structure, design, equiv, rtl, crossings, lvs, electrical, slack and drc; stopped after 3 h 7 min before routing, power, IR and the timing audit reported
top-18,rap_top,global route,7a1535f,-211.6,-52961.3,8.5,,,,57,frozen RTL with buffered clock inputs and the d2d scan-clock delay; detailed routing stopped at 449 faults after 43 minutes
port-final-06,rap_port,routed,7a1535f,63.1,0.0,10.6,0,0,3835,59,frozen RTL and the px reset echo buffer; fresh build folder of top-19
port-final-06s,rap_port,sign-off,7a1535f,64.6,,7.5,,0,3835,59,whole sign-off (configuration d1817b1): FAIL on gatesim (testbench check since mended) and drc and lvs (GDS not yet written); all three pass when run again on the same layout
top-19,rap_top,routed,7a1535f,-56.5,-11670.9,10.5,,0,,57,ungated and ring taps at the center branch's end; finish repair by sizing only; trunk 283.7 ps and 76.7 ps spread; flat func SS -104.5 ps; the README's picture
top-19s,rap_top,sign-off,7a1535f,-53.1,,-117.7,,,,57,sign-off of top-19 (configuration 603e4a8): size open; electrical and slack fail; lvs drc and crossings fail only on stale pending rows; stopped after 3 h 33 min during the timing audit before routing ir clocks sdc constrained exceptions macros levels goals and record reported
port-final-06r,rap_port,sign-off,7a1535f,64.6,,7.5,,0,3835,59,port-final-06 rebuilt from the committed files with the same figures; whole sign-off (configuration b20690b): SIGNOFF PASS
top-20,rap_top,routed,7a1535f,4.9,0.0,10.0,,0,,59,shift mode timed and repaired beside func; d2d scan clock from the ungated tap's first buffer; slew sized on the extracted wires; trunk 296.2 ps and 95.9 ps spread; flat func SS -52.3 ps; the README's picture
top-20s,rap_top,sign-off,7a1535f,,,,,,,,whole sign-off of top-20 (configuration 12f7798): slack passes all 45 items; electrical fails on 17 pins over slew at SS; size and ir open (ir fed at the die's edges)
top-20i,rap_top,sign-off,7a1535f,,,,,,,,--only ir on top-20 with the bump feed points at SS (configuration 72f9140): VDD 10.42% and VSS 8.54%
top-21,rap_top,routed,7a1535f,2.0,0.0,10.0,,0,,,trunk routes held to M6 and M7; trunk 257.8 ps and 64.5 ps spread; one pin over slew
top-22,rap_top,routed,7a1535f,2.9,0.0,10.0,,0,,,flow of commit 7d7c27e: bump sources checked at the grid stage; slew listed with scan_en and scan_mode free; one pin over slew; trunk 257.8 ps and 64.7 ps
top-24,rap_top,routed,7a1535f,2.9,0.0,10.0,,0,,,flow of commit f1231de rebuilt from the floorplan; the same figures as top-22; one pin over slew; trunk 257.8 ps and 64.7 ps spread
top-24s,rap_top,sign-off,7a1535f,,,,,,,,whole sign-off of top-24 (configuration f1231de): setup at SS -5.0 ps on rmt_rsp_data[270]; one pin over slew in every scene; ir 10.42%; size 51202 cells
top-25,rap_top,routed,7a1535f,0.8,0.0,10.7,,40,,,trial: leaf clusters of 32; port register chains of BUFx2 RVT per gate net; long nets split at the finish; 8 pins over slew; not in main
top-26,rap_top,global route,7a1535f,,,,,,,,trial: design-rule repair on global routes buffered 39015 nets; stopped; not in main
top-27,rap_top,routed,7a1535f,3.3,0.0,-18.0,,58,,,trial: port register chains per 20 um; clock leaves sized at the finish; 87 markers after the route stage; not in main
top-28,rap_top,routed,7a1535f,3.0,0.0,7.7,,0,,,trial: clock leaves sized at the finish (99 drivers) and detoured nets routed again; worst clock pin 76.2 ps at SS; not in main
top-29,rap_top,routed,7a1535f,-9.5,-157.9,9.9,,68,,,trial: BUFx12f leaves on clusters of 32; port register chains above the band; not in main
top-30,rap_top,routed,7a1535f,4.2,0.0,10.0,,0,,,finish of commit 14ab5fb: detoured nets routed again and 15 ps of setup in hand; no pin over slew
top-30c,rap_top,sign-off,7a1535f,,,,,,,,--only slack electrical clocks on top-30: every slew item passes; setup at SS -2.5 ps on rmt_rsp_data[270]
top-31,rap_top,routed,7a1535f,4.2,0.0,10.0,,0,,,main's flow of commit 14ab5fb rebuilt from the committed files on a new machine; the same figures as top-30
top-31x,rap_top,routed,7a1535f,-3.9,-3.9,10.0,,0,,,trial: the finish's setup repair allowed more area for slack than the tool's default trade; d2d +28.6 ps but one lookup end 3.9 ps short; not kept
top-32,rap_top,routed,7a1535f,4.2,0.0,10.0,,0,,,finish: logic cells on paths under the 15 ps margin swapped to SLVT after routing (30 cells); d2d +16.3 ps
top-32c,rap_top,sign-off,7a1535f,,,,,,,,--only slack electrical on top-32: setup at SS +2.5 ps on rmt_rsp_data[270]; hold +8.3 ps; electrical passes
top-32r,rap_top,sign-off,7a1535f,,,,,0,,,--only routing on top-32: every rule item passes after the strips are checked again in smaller tiles; fails only on the stale pending row
top-31s,rap_top,sign-off,7a1535f,-2.5,,8.3,,0,,,whole sign-off of top-31 (configuration 5e8116d): SIGNOFF FAIL; routing fails only on a stale pending row and levels for want of a partition run in the new build; size ir slack clocks goals open
port-final-06s2,rap_port,sign-off,7a1535f,64.6,,7.5,,0,3835,59,whole sign-off of the partition rebuilt on a new machine (configuration 5e8116d): SIGNOFF PASS with the figures of port-final-06r
top-31l,rap_top,sign-off,7a1535f,,,,,,,,--only levels on top-31 after port-final-06s2: passes
top-33,rap_top,routed,7a1535f,4.2,0.0,10.0,,0,,,make signoff of commit 8abf782 from an empty build folder; the same figures as top-32
top-33s,rap_top,sign-off,7a1535f,,,,,,,,whole sign-off of top-33 cut off by a machine restart after power; 16 checks reported (15 pass; size open); no verdict
top-33x,rap_top,routed,7a1535f,-3.2,,10.6,,44,,,trial: port registers on the ungated tree and leaf clusters of 24 sinks within 40 um; 44 router markers on trunk nets; not in main
top-33y,rap_top,route,7a1535f,,,,,116,,,trial: top-33x with the ungated tree held to M4 and M5; stopped after the route stage
top-33a,rap_top,route,7a1535f,-274.3,,,,106,,,trial: port registers on the ungated tree alone; setup at global route; stopped after the route stage
top-33b,rap_top,routed,7a1535f,-181.2,,9.6,,52715,,,trial: leaf clusters alone; the finish's timing ECO inserted 2740 buffers; not in main
top-34x,rap_top,route,7a1535f,-167.2,,4.2,1825,101,,,trial: top-33x's changes and half of the band's M6 kept from the global routes; stopped after the route stage; not in main
top-34m,rap_top,route,7a1535f,-148.5,,5.0,63,61,,,trial: main's floorplan with half of the band's M6 kept from the global routes; stopped after the route stage; not in main
top-34,rap_top,routed,7a1535f,4.2,0.0,10.0,,0,,,make signoff of the tree of commit 303a92b from an empty build folder; the same figures as top-32
top-34s,rap_top,sign-off,7a1535f,2.5,,8.3,,0,,,whole sign-off of top-34: SIGNOFF OPEN with 25 checks passed; size ir clocks goals open; the partition's run SIGNOFF PASS
top-35a,rap_top,routed,7a1535f,-110.6,-18569.7,10.1,,14587,,,trial: top synthesized with its registers held by name alone (49120 cells against 51375); -121.3 ps at global route; -53.1 ps after the finish's sizing on a lookup path between the bank pairs; the finish's timing ECO inserted 1421 buffers and the route after it did not close; not in main
top-35b,rap_top,route,7a1535f,-159.7,-3258.1,,,110,,,trial: top-35a and 60 ps more clk_px setup uncertainty in synthesis (48636 cells); 63 Rect Only markers on the trunk nets in the band; stopped in the finish; not in main
top-36,rap_top,routed,7a1535f,4.2,0.0,10.0,,0,,,make signoff of commit 95bce9d; only the finish ran again; the same figures as top-32
top-36s,rap_top,sign-off,7a1535f,2.5,,8.3,,,,,whole sign-off of top-36 with the new bench runs; the partition SIGNOFF PASS; SIGNOFF OPEN with 25 checks passed; size ir clocks goals open; ir 10.42%/8.54%
flat-01,rap_top,routed,7a1535f,-31.0,-221.8,13.9,,71,75909,58,trial on the partition budgets derived from top-36 (partition rebuilt: setup +0.9 ps and hold +10.0 ps in its timing sign-off; LEF unchanged) and the flat reference at the top's own registers; top from synthesis at four threads; flat func SS +14.1 ps and shift hold +35.8 / -1.2 ps (top-only remote input); the flow's own reading misses on the ring-launched scan_out crossing and u_port2's request valid; 45 budgets no longer cover this top; 71 Rect Only markers on the trunks; not in main
top-37l,rap_top,sign-off,7a1535f,,,,,,,,sign-off's size ir and goals checks on layout top-36 under the present limits: size passes (51202 against 154200); ir 8.32% VDD and 6.78% VSS against 2.5%
top-37a,rap_top,routed,7a1535f,-68.2,-7676.6,,,14,,,trial: M8 and M9 as 1.92 um pairs every 6.668 um; 30 markers after the route stage and 14 after the finish, Rect Only on the trunk nets; not in main
top-37x,rap_top,route,7a1535f,,,,,0,,,trial on top-37a's placement: the trunk routed alone first and held; 0 markers after the route stage; trunk 230.8 ps and 27.8 ps spread at SS on the routed wires; hold -30.4 ps at global route with the enable registers held too
top-37b,rap_top,route,7a1535f,,,,,,,,trial: mesh and register file grid without the trunk's own stage; stopped in the route stage
top-37c,rap_top,routed,7a1535f,16.4,0.0,10.1,120,6,,,mesh; register file grid; trunk routed alone after placement; one more buffer before the top gates; port registers on the ungated tree; -119.0 ps at global route; 0 markers after the route stage and 6 after the finish (4 Rect Only where the finish's route tapered two held trunk nets); trunk 229.0 ps and 5.4 ps spread at SS
bench-37,rap_top,bench,7a1535f,,,,,,,,sign-off mutant runs after the new tests: top 30 of 30 and 20 of 20 (mutant 14 by the gate-cell bench), partition 30 of 30 and 20 of 20; four-bank burst 1.001
top-37d,rap_top,route,7a1535f,-482.6,,,,62002,,,trial: top-37c with the trunk nets marked as fixed wiring; -482.6 ps at global route and 62002 markers at the third pass; stopped; not in main
top-37e,rap_top,route,7a1535f,-353.2,,,92,46360,,,trial: top-37c with blockage strips beside the trunk's full-width runs; -353.2 ps at global route and 46360 markers at the second pass; stopped; not in main
top-37c-ir,rap_top,sign-off,7a1535f,,,,,,,,sign-off's ir check of top-37c: VDD 2.71% (17.1 mV) in the bay's south end; VSS 1.89% passes
top-37c-tim,rap_top,sign-off,7a1535f,12.1,,10.1,,,,,sign-off's slack electrical and clocks checks of top-37c: slack 45 of 45 and electrical 13 of 13 pass; clocks 11 of 16: port register spread met at every corner; slew 79.7 ps at TT on 390 pins
top-37c-targets,rap_top,own checks,7a1535f,,,,,,,,own checks on top-37c: flat func met; shift hold -8.4 ps SS and -16.9 ps FF; clk_px skew 268.4 ps; insertion 492.5 ps; d2d 186.5/40.4 ps; gated 98.94%; SLVT 5.58%; trunk 229.0/5.4 ps met
top-37f,rap_top,routed,7a1535f,-49.2,-3102.3,12.6,64,0,,,trial: the flow of top-37c with clk_ring at the south-edge center and no ring input chain; hold read at SS and FF in both modes by the finish; M9 supply pins free in the abstract; -141.5 ps at global route; setup missed at SS on 110 ends of the fan-out descriptors and the return buffer read side (placement differs from top-37c; 46.9 against 62.9 ps at placement); 0 markers; trunk 231.2 ps and 4.0 ps at SS; clk_ring 276.3 ps to the partitions at SS (458.7 on top-37c), spread 4.1 ps; not in main
top-37g,rap_top,routed,7a1535f,-122.0,-3868.0,13.4,,11,,,trial: leaf clusters of at most 32 sinks within 60 um on top-37c's placement; -190.4 ps at global route; the finish stopped at a placement check; not in main
top-38a,rap_top,global route,038ebe3,-462.5,-250393.7,,,,,,trial: the flow of this round on the mended RTL; the setup repair at global route was taken back; route stopped after 34 minutes
top-38b,rap_top,global route,038ebe3,-192.3,-19604.6,,,,,,trial: top-38a with clk_ring on the west edge; -388.7 ps with the repair taken back and -192.3 ps after a second round; route stopped at 1183 faults
top-38c,rap_top,route,038ebe3,-353.5,-107708.7,,,57794,,,main at c483e25: clk_ring at the center and a second round of repair at global route; 57794 faults after the route stage
port-final-07s,rap_port,sign-off,038ebe3,64.6,0.0,7.5,,0,3835.3,59.2,SIGNOFF PASS with 27 checks on the tree of a4c46d1; bench with the stale-return cases and the random-bank draws
bench-38,rap_top,bench,038ebe3,,,,,,,,stale-return cases A to D fail on 7a1535f and pass on 038ebe3 (inside reset_px for sign-off's 12 runs); random-bank draws 5 of 64 over 255 cycles at seed 1 (slowest 0.987)
top-39a,rap_top,global route,038ebe3,-353.5,-107708.7,,735,,,,main at aff3941 repeated (run top-38c): -462.6 ps at the first global route; 21321 buffers in the second repair round with crosstalk buffering on; route not run
top-39b,rap_top,global route,038ebe3,-404.8,-173715.4,,15,,,,trial: no buffering against crosstalk; the first setup round taken back for hold slack
top-39c,rap_top,global route,038ebe3,-298.6,-76107.1,,2746,,,,trial: hold repaired before setup; 275.6 ps short after the first round; 6145 buffers in the second
top-39d,rap_top,global route,038ebe3,-340.8,-87749.6,,1377,,,,trial: one round of repair
top-39e,rap_top,global route,038ebe3,-213.6,-80191.8,,19383,,,,trial: top-39d with soft placement blockages in the band under the banks; -291.7 ps at the first global route; repair taken back; not in main
top-39f,rap_top,global route,038ebe3,-210.5,-24062.4,,1641,,,,trial: top-39d with the tree's nets held to M4-M7 and 1.5 times their box; -315.7 ps at the first global route; 16493 hold buffers
top-39g,rap_top,global route,038ebe3,-208.9,-20888.1,,10,,,,trial: delay cells free for hold repair at global route; 9956 hold buffers
top-39h,rap_top,global route,038ebe3,-229.7,-69366.2,,28,,,,trial: repair priced at 20% of area for 1% of period
top-39i,rap_top,global route,038ebe3,-179.3,-37939.2,,23,,,,trial: top-39h at high effort; not in main
top-39j,rap_top,routed,038ebe3,0.0,0.0,10.6,8,0,,,trial: top-39h with the broadcast retry flag's register on the fan-out gate's output; -102.7 ps at global route; route with no violation; finish with 0 markers and no pin over a limit; the flow of commit 99b24dc
top-39k,rap_top,global route,038ebe3,-121.1,-12598.9,,10,,,,trial: top-39j at high effort; not in main
top-39l,rap_top,global route,038ebe3,-554.2,-463063.6,,,,,,trial: top-39j with the band blockages of top-39e; not in main
top-39,rap_top,routed,038ebe3,0.0,0.0,10.6,8,0,,,make signoff of 99b24dc: top-39j repeated exactly; own checks: flat func setup SS -36.4 ps (ring reset crossing into port 7); shift hold -7.2/-15.6 ps; clk_px skew 333.2 ps over every register and 10.5 ps across the partitions; insertion 560.7 ps; d2d 230.9/69.8 ps; gated 98.93%; SLVT 8.30%; trunk 229.2/2.1 ps at SS
port-final-08s,rap_port,sign-off,038ebe3,64.6,0.0,7.5,,0,,59.2,SIGNOFF PASS with 27 checks in make signoff of 99b24dc; the figures of port-final-07s
top-39s,rap_top,sign-off,038ebe3,0.0,,3.5,,0,,58.0,SIGNOFF FAIL with 26 checks passed in make signoff of 99b24dc: slack 45 of 45, electrical, drc and lvs pass; drop 2.34% VDD and 1.89% VSS; clocks fail on clk_px port register skew at SS (79.5 ps) and TT (63.2 ps) and on clock pin slew at TT (80.0 ps); ir fails on its stale pending row; goals open (eight-set rate 0.76, random-bank draws 5 missed)
