run,name,rtl,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
001,first-synthesis,first complete RTL,placement,-283.3,-276821.4,,,,53169,131487 cells at synthesis; compressor rows mapped to FAx1 chains
002,adders,as 001 with later lane edits,placement,-153.4,-153302.5,,,,55773,FAx1 barred and hand-written adders rebuilt; FAx1 barred alone gave -181.0
003,repair-price,as 002,placement,-46.7,-5486.8,,,,55614,repair may spend 20% of area for 1% of period; a high-effort synthesis gave -94.7
004,close-reachable,design.json of this commit,placement,-39.6,-54.7,,,,55086,repair goes on past the far clock-gate enables; the 003 settings gave -38.4 and -4176.3 on this RTL
005,equivalence,as 004 with later RTL edits,placement,-70.2,-2662.0,,,,,unit clock gates kept by synthesis; placed netlist proved equal to the RTL
006,unit-gates,design.json of this commit,placement,-26.8,-76.2,,,,55034,repair may copy late registers; placed netlist proved equal to the RTL
007,congestion,design.json of this commit,placement,3.1,0.0,,0,,55021,global route of the final placement: no edge over the adjusted capacity; tightest spot 121% at the west accumulators
008,route,design.json of this commit,routed,-65.1,-65.1,-4.6,1,0,57259,tree with memories and clk_cfg balanced to clk; the u_cg_coef enable from coef_tvalid misses; SS clk insertion 401.6 ps and skew 66.0 ps miss; router clean after memory moves
009,checks,as 008,placement and routed,,,,,,,own checks on the layouts of 008: SLVT 16.9% placed and 39.6% routed (miss); longest register file read net 59.6 um placed and 109.4 um routed (miss); 96.5% of flops gated; idle standard-cell power 5.0% and 7.2% of the workload; every scan chain shifts on both netlists
010,routed-lvt-tree,8422301,placement and routed,-33.7,,,,,,"record written later from commit messages and run 014's rebuild: placed WNS -33.7 ps with ideal clocks (rebuilt equal in run 014); LVT clock tree 407 ps insertion at SS routed against 380 ps, so the tree moved to SLVT buffers; sign-off structure check failed only on constant OKAY responses and unread inputs, listed afterwards"
011,eco,design.json of this commit,routed,14.9,0.0,10.2,0,0,,SLVT clock buffers; ECO on extracted wires at SS TT FF; router clean; SLVT 29.2%; whole sign-off not run
012,signoff,e828591,routed,10.8,0.0,8.8,4,0,57034,"whole sign-off run on the layout of 011 rebuilt: setup +10.8 ps SS and hold +8.8 ps FF in both modes by sign-off (flow +14.9 and +10.2); clocks, routing and LVS pass; static drop 5.08% at the FFT delay register files misses 3%; overflow: 4 gcell edges one track over the adjusted capacity, with free tracks"
013,signoff,e828591,routed,7.6,0.0,8.6,7,0,56736,"register files get their own M7, M6 and M5 straps (static drop 2.48% VDD, 2.21% VSS, from 5.08% and 4.83%); whole sign-off run SIGNOFF PASS in both modes at SS TT FF with nothing pending; flow +3.5 ps setup and +10.1 ps hold after the ECO; overflow: 7 gcell edges over the adjusted capacity, none short of tracks; router clean"
014,closure-layout,e828591,routed,18.4,0.0,10.0,0,0,56880,"north memories 2.16 um below the core edge and north and south pins clear of flush memories: global route overflow 0 (run 013: 7); flow figures after the ECO; two rebuilds from empty folders give the same DEF at every stage; SLVT 32.0%; worst 20 SS paths none through a memory, wire share at most 5.4%; clock check fails on a moved leaf buffer and passes on the layout; views built and checked"
015,record,e828591,routed,20.6,0.0,9.0,0,0,56880,"sign-off's size, placement, routing, power, slack, constrained and exceptions checks on the closure layout with --record: setup +20.6 ps SS, hold +9.0 ps FF, wire length 980,034 um, workload power 170.2 mW at TT; figures renewed in runs/signoff.csv"
016,draws,e828591,routed,,,,,,,"drc on four more draws of 185 windows (seeds 1 to 4) passes with only markers in rules that stock blocks break too; mutants draw 1 failed (24 of 30) and draw 2 passed; the testbench then catches six more survivors, so draws 1, 2 and the default pass (28, 27 and 26 of 30)"
017,release-candidate,e828591,routed,18.4,0.0,10.0,0,0,56880,"make signoff RELEASE=1 from a clean checkout of fb0ed8e: layout rebuilt equal to run 014 (same DEF as a CI rebuild beside it); 26 sign-off checks passed and none failed, static drop 2.42% VDD and 2.51% VSS; the run did not end: drc had judged part of its 185 windows (median 7.5 min a window) when the run was stopped, so no verdict, project checks in part on the same layout, no record comparison and no release"
018,release-3-threads,e828591,routed,18.4,0.0,10.0,0,0,56880,"make signoff RELEASE=1 SIGNOFF_THREADS=3 from a clean checkout of 1d6c580: layout rebuilt equal to run 014 (same DEF MD5); 25 sign-off checks passed and none failed by 13,200 s, drc at 112 of 185 windows; stopped when the machine restarted, so no verdict, no record comparison and no release; CI passed in 43.6 min on the same commit"
019,release-1.0,e828591,routed,20.6,0.0,9.0,0,0,56880,"make signoff RELEASE=1 SIGNOFF_THREADS=3 from a clean checkout of 1d6c580, without --record: layout rebuilt equal to run 014 (same DEF MD5); SIGNOFF PASS under the release bars, 30 checks passed and frozen, antenna, levels and faults N/A; goals pass (25,190 cycles, 87,454 um2); record compared 14 figures with run 015 and passed; project checks of the routed stage passed (idle standard cells 7.5% of the workload); sign-off 2 h 34 min, whole make signoff 3 h 21 min; release 1.0"
020,eco1,release 1.0 with eco/rtl.patch,routed (ECO),10.5,0.0,10.0,15,0,56927,"functional ECO 1 (LIMITED_TONES) on run 019's finished database: 55 new and 18 changed registers, 464 cells brought in, 138 swept, 79 added by repair, none of the start moved or resized; flow timing on extracted wires after repair; incremental global route left 15 gcell edges over the adjusted capacity, all with free tracks, and detailed routing no violation; first tries failed on scan_en loads (-154 ps), 3,335 hold buffers on start paths and loads on inverted copies (sign-off equiv 73 registers, workload STATUS read 0); sign-off --only then passed frozen, equiv, rtl, slack, electrical and lvs but failed clock slew at the new gates (118 ps at TT against 60) and read hold +8.75 ps on a start path under a shared gate; new gates are ICGx3 SLVT and repair pads the start flops under loaded clock nets"
021,release-1.1,release 1.0 with eco/rtl.patch,routed (ECO),16.9,0.0,9.0,15,0,56927,"make signoff RECORD=1 from a clean checkout of 2ded069: release 1.0's layout rebuilt equal to run 019, ECO equal to run 020's; SIGNOFF PASS for cfr-eco1, 30 checks passed (record N/A as written); frozen: 543 cells added, 138 removed, 0 moved or resized, 1,235 nets rerouted; project checks eco-checks and eco-clock-check passed, eco-views-check failed when the disk filled and passed on a second call"
022,eco2,release 1.0 with eco/rtl.patch and eco/rtl_repair.patch,routed (ECO),9.4,0.0,10.0,25,0,,"release 1.2 ECO (LIMITED_TONES and four RTL repairs) on release 1.0's finished database, rebuilt with the locked clock-tree script to run 019's DEF MD5: 96 new and 51 changed registers, 652 cells brought in, 163 swept, 138 hold buffers; flow timing on extracted wires after repair; a first try that repaired the coefficient loader missed setup by 162.4 ps behind coef_tlast, a second read hold +1.2 ps on a scan path under a loaded status leaf; incremental global route left 25 gcell edges over the adjusted capacity, all with free tracks, detailed routing no violation; ECO DEF MD5 ccf85def"
023,release-1.2,release 1.0 with eco/rtl.patch and eco/rtl_repair.patch,routed (ECO),,,,25,0,,"make signoff RECORD=1 from a clean checkout of 258a929: release 1.0's layout rebuilt equal to run 019 and the ECO equal to run 022's; the first sign-off stopped on equiv (u_budget.user[3].u_user.low_carry[1] undecided at ABC's conflict limit, as for three other resynthesized references), the tool row entered at 55aa152 and the sign-off started again; the second start had passed 18 checks (slack, power, rtl and lvs among them) with equiv open and had not ended after 3 h 25 min; release 1.2 not signed off"
024,release-1.2,release 1.0 with eco/rtl.patch and eco/rtl_repair.patch,routed (ECO),,,,25,0,,"ECO netlist as equiv's reference, proved equal to the patched RTL by the equivalence tool; make signoff RECORD=1 SIGNOFF_THREADS=6 on run 022's ECO layout: equiv passed (29,058 next states), frozen, slack, rtl, ir, macros and 18 more passed, clocks failed on slew 75.4 ps at TT against 60 at three new status flops hung on a clock gate's net; gatesim, drc, mutants, levels, goals, faults and the record had not reported when the machine was shut down after 3 h 32 min; ECO clock lines then moved to kept flops' leaf nets (DEF MD5 44dbc329)"
025,release-1.2,release 1.0 with eco/rtl.patch and eco/rtl_repair.patch,routed (ECO),12.8,0.0,9.0,105,0,87454,"make signoff RECORD=1 SIGNOFF_THREADS=6 from a clean checkout of 2acda82: release 1.0 rebuilt to run 019's DEF in 5 min, the ECO with the new clock lines to DEF MD5 44dbc329 (repair setup +7.4 ps, hold +10.0 ps); SIGNOFF PASS for cfr-eco2 in 1 h 51 min, 30 checks passed, clock slew 29.3 ps at TT; eco-checks passed; eco-clock-check first rebuilt release 1.0 into build/eco (make rule fault, stopped), then read clk skew 73.7 ps at SS against 60 behind nine new status gates on one leaf buffer; a release run from b3b416f was stopped after 48 min; the ECO then gave those gates a clock buffer (DEF MD5 28b0765d, skew 49.4 ps at SS)"
026,release-1.2,release 1.0 with eco/rtl.patch and eco/rtl_repair.patch,routed (ECO),13.0,0.0,9.0,63,0,87454,"make signoff RECORD=1 SIGNOFF_THREADS=6 from a clean checkout of 370795c: release 1.0 rebuilt to run 019's DEF, the ECO with the clock buffer for the nine new status gates to DEF MD5 28b0765d (repair setup +7.3 ps, hold +10.0 ps, 653 cells in, 77 hold and 45 setup buffers); SIGNOFF PASS for cfr-eco2 in 1 h 30 min, 30 checks passed, clock slew 29.3 ps at TT, goals 775 cells added, 0 moved, 1,701 nets rerouted; project checks of the ECO layout passed (clk skew 49.4 ps at SS, idle 7.5%, SLVT 31.9%, 24 chains of 1,206 to 1,302 shifting); release 1.2"
027,grid-input,release 1.0 with eco/rtl.patch and eco/rtl_repair.patch,RTL (bench),,,,,,,"make grid-rate: 2,304 grid beats at one beat a cycle take 4,526 cycles from idle and 4,392 behind another symbol with two lanes, 4,209 and 4,183 with one; the same counts on four other data cases; bursts of 4 beats after 4 idle cycles (uncommitted copy of the bench's source) give a run of 7 cycles with grid_tready low, against 4 at one beat a cycle; no layout run"
028,release-1.3,release 1.0 with eco/rtl.patch and eco/rtl_repair.patch,routed (ECO),13.0,0.0,9.0,63,0,87454,"make signoff RELEASE=1 SIGNOFF_THREADS=6 from a clean checkout of d2a4018: release 1.0 rebuilt to run 019's DEF and the ECO to run 026's (MD5 28b0765d); SIGNOFF PASS for cfr-eco2 under --release in 1 h 24 min, 31 checks passed, the record check against run 026's figures among them; project checks of the ECO layout passed with run 026's figures; release 1.3"
