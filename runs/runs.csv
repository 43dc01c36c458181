run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,hold_cells,wall_min,note
synth_6,synth,,,,,,17146,,,STAGES 6: 34132 instances
synth_8,synth,,,,,,17533,,,STAGES 8: 35735 instances
place_1,place,0.007,0.000,,,,18417,,,scan_en left unbuffered (110 ns slew at 9400 SE pins)
place_2,place,0.045,0.000,,,,18528,,,test pins free through repair_design
place_3,place,0.042,0.000,,,,19162,,,newer RTL (35735 instances); no slew misses left
cts_1,cts,0.010,0.000,0.005,,,20241,6962,,6962 hold buffers; clk skew 117 ps
route_1,final,-0.003,-0.003,-0.0066,0,0,,8800,,flow's own timing of 6_final; detailed route 1 h 56 min in 7 passes (12021 1312 767 10 3 3 0 markers)
signoff_1,droute (stopped),,,,,,,,,clean clone of 772148b; stopped at detailed route for memory and time
logic_1,cts (logic checks),,,,,,,,,gatesim and crossings pass; equiv and rtl fail on the scan_out[0] tie net
logic_2,place (logic checks),,,,,,,,,structure equiv rtl crossings pass with the tie net renamed
signoff_2,final (sign-off),-0.003,-0.003,-0.0116,0,0,,,,whole run on 6_final: routing drc lvs ir grid power pass; slack slew and tie-net misses
cts_2,cts (hold repair stopped),,,,,,,,,early gated branches delayed to the ungated mean: 6948 hold buffers; 3314 of 6138 fast-corner hold endpoints were scan inputs
cts_3,cts,0.0106,0.000,0.0035,,,20017,4218,,chains reordered by clock leaf: 4218 hold buffers
cts_4,cts,,,,,,,4680,,input branches one buffer earlier: 4680 hold buffers; dropped
cts_5,cts,0.0135,0.000,0.0046,,,19993,3963,,each SRAM on its own clock buffer: 3963 hold buffers; latest port register 35 ps after the mean
eco_1,eco (stopped),-0.003,-0.003,-0.0066,,2357,,,,ECO on the signoff_2 database: 24 slew buffers + 50 hold buffers; 1501 nets rerouted; first router pass 75 min on 4 threads; stopped for memory
logic_3,cts (logic checks),,,,,,,,,structure equiv rtl crossings pass on the tree of cts_5 with the chains in leaf order; the scan-shift check passes all 16 chains
signoff_3,final (sign-off),-0.0009,-0.0009,-0.0084,0,0,20625,9864,165,clean make signoff of a07ed43 to GDS (route 2 h 30 min; 9864 hold cells); whole sign-off of 6_final: 24 pass; open slack clocks electrical; record failed on a stale pending row; ECO round still routing at the stop
holdgap_1,final (analysis),,,,,,,,,6_final of signoff_3 with the SDC read before the SPEF (fast corner): u_port0.u_ingress.input_data[5] hold +18.5 ps against -5.9 ps at sign-off; the input-delay reference register is 24 ps later
cts_6,cts,0.0153,0.000,0.0048,,,20214,5004,6,pass-through stages in their bands; SDC after parasitics; shift-mode hold repair first: 941 + 4063 hold buffers
cts_7,cts (before hold repair),,,,,,,,5,"leaves of 20 within 25 um, SRAMs three levels up, chains in arrival windows: 3678 functional hold endpoints before repair, against 4364 + 576"
signoff_4,final (sign-off),0.0260,0.000,-0.0194,0,0,20132,4953,176,"clean make signoff of 0655b32 beside the checkout: GDS in 2 h 56 min (route 147 min, detailed route 132 min); sign-off of 6_final: 25 pass incl. lock; open slack (hold only) and electrical; clocks closed; flow and sign-off agree on worst setup and hold; ECO round still routing at the stop"
views_1,views,,,,,,,,20,"make views and views-check on 6_final of signoff_4 with sign-off SPEF: 4 timing models, 4 SDC, abstract with VDD/VSS on M8 and M9, both netlists; read-back passes for all four models; selftest catches a truncated LEF, a truncated model and a missing model"
drt_1,route (analysis),,,,,,,,60,"router profile on signoff_4's 5_route.odb: 97% of a worker's time in set-up (fixed shapes 42%, checker 28%, existing wires 15%, grid 10%), 3% routing; M1-M2 rail vias at 0.54 um pitch: pass 4% faster, memory 30% lower, IR 2.24/2.27% against 2.17/2.20%; not adopted"
signoff_5,route (stopped),,,,,,,,54,"clean make signoff of 29d7106 beside the checkout; synth to CTS equal to signoff_4 (4,258 hold buffers); stopped in the route stage's first router pass to give the cores to run eco_3, since its ECO round could not reach sign-off within the session"
eco_3,eco (sign-off),0.0247,0.000,-0.0056,0,0,,5060,121,"ECO round of 29d7106 on 6_final of signoff_4, 12 threads: 41 slew buffers, 116 hold endpoints; DRT-1231 stopped the first route session, the second took 92 min (INCR pass 32 min, 1856 markers; DRC passes 646, 8, then tiles to 0); sign-off of 6_eco: 25 pass, slack open (hold -5.6 ps at FF, 3 endpoints), clocks open (61.4 ps at TT, 1 pin), no slew miss"
eco_4,eco (sign-off: slack electrical),,,-0.0057,0,0,,,115,"second ECO round of 29d7106 on eco_3's 6_eco, 8 threads: 13 hold endpoints, 6 hold and 2 slew buffers, 22 nets routed (INCR pass 43 min, 339 markers; DRC pass 30; tiles 0); the repair reported the three FF misses mended with no cell on their paths; sign-off slack: the same three miss again (-5.7 ps at FF, 10.3 ps in all); electrical passes; flow setup +26.0 ps at SS"
route_2,final,0.0150,0.000,-0.0160,0,0,20122,4824,58,"make gds of the route-stage and clock-tree changes (clone of 8266baa with 4645a5b and 39b160f applied): slow clock pins grouped by place (worst register clock pin 47.2 ps at SS after the tree, 58.2 before); detailed route step by step in 47.8 min (13.2, 21.8, 10.8, 2.0), route stage 58 min against 147; flow's timing of 6_final"
ecoview_1,eco (analysis),,,,,,,,,"the ECO round's repair steps on 6_final of route_2 with slack dumped after each: worst FF hold +3.0 ps after the hold repair and -2.9 ps with the extraction read again, no netlist change between; 86 endpoints moved"
signoff_6,eco (sign-off),0.0176,0.000,-0.0030,0,0,20146,4971,156,"clean make signoff of 8bbed4f beside the checkout in 2 h 36 min (route stage 65 min, ECO round 47 min, sign-off 20 min): SIGNOFF FAIL, 26 pass incl. lock; slack: hold -3.0 ps at SS on mac_ig1_tdata[213] (input net rerouted by the round's marker repair); clocks: port register 51.7 ps from the mean at SS; clock-pin slew met (46.4 ps at TT)"
eco_6,eco (sign-off: slack clocks electrical routing drc lvs),0.0180,0.000,0.0024,0,0,,4978,54,"second ECO round (scripts of dbfd839) on a copy of signoff_6's 6_eco, six threads: 7 hold buffers, 54 nets routed; sign-off: slack electrical routing drc lvs pass (hold +2.4 ps at SS); clocks fail on port skew 52.4 ps"
portskew_1,cts (analysis),0.0145,0.000,0.0048,,,20035,4317,4,"port registers as sign-off counts them (timer fanout of inputs and fanin of outputs: 3667 of clk) on signoff_6 databases; u_bridge.op_wdata[20] +28.5 ps from their mean at CTS estimate, +63.7 on the extraction (sign-off +51.7); tree stage on signoff_6 3_place with port_clock.tcl (window 25 ps, trial and take-back, again after legalization): latest +36.8 ps, op_wdata[20] -3.2 ps; ECO step on signoff_6 6_eco: +63.7 -> +32.6 ps"
signoff_7,eco (sign-off),0.0234,0.000,0.0019,0,0,20150,5041,167,"clean make signoff of 479df0c beside the checkout in 2 h 47 min (route stage 71.5 min, one ECO round 45 min, sign-off 22 min): SIGNOFF PASS, 28 pass incl. lock; port registers 36.6 ps from the mean at SS; hold +3.1 SS / +6.5 TT / +1.9 FF ps; clock-pin slew 46.3 ps at TT"
tree_1,cts (analysis),0.0145,0.000,0.0051,,,20035,4317,1,"make tree-table on 4_1_cts_tree.odb of signoff_8 (commit 21e8c31): 13 levels on clk; 55 builder delay buffers, 63 BUFx2 balance pairs; port registers' mean 498.4 ps at SS by estimate; port driver carries 130 um to the root at the centre; hold cells by class: sw and pass inputs 1821, egress stages 1749, scan 259"
cts_8,cts,0.0111,0.000,0.0046,,,20012,4112,4,"tree stage on signoff_8 3_place with a BUFx12 beside the clk pin (TREE_ROOT_BUFFER=1): mean 441.4 ps (-57), 3462 func hold endpoints before repair, clock power 6.48 mW at default activity"
cts_9,cts,0.0142,0.000,0.0054,,,19980,3824,4,"cts_8 and each clock gate at the centre of its registers (TREE_GATES=centre): mean 432.7 ps, 3217 func hold endpoints, clock power 6.54 mW; repeated from the committed tree_plan.tcl with the same figures"
cts_10,cts,0.0141,0.000,0.0051,,,20235,2782,5,"cts_8 and gate clones for groups of 24 registers (TREE_GATES=clone, 447 clones): mean 481.0 ps, egress stage-to-stage endpoints 1740 -> 394, 551 balance pairs, clock power 10.6 mW; repeated from the committed scripts with the same figures"
cts_11,cts,0.0115,0.000,-0.0195,,,20088,3163,5,"cts_10 with groups of 64 (175 clones): mean 458.4 ps, clock power 8.39 mW; the functional hold repair left -19.5 ps at SS"
cts_12,cts,0.0110,0.000,0.0048,,,20301,3228,6,"cts_10 with leaves of 30 registers within 50 um: mean 497.4 ps, 863 balance pairs, clock power 10.7 mW"
signoff_8,eco (sign-off and release bars),0.0234,0.000,0.0019,0,0,20150,5041,145,"release 1.1: clean make signoff of 21e8c31 beside the checkout in 2 h 25 min (route stage 57.5 min, one ECO round 46 min, sign-off 15.6 min): SIGNOFF PASS, 28 pass incl. lock; make release-bars on 6_eco: SIGNOFF PASS with --release, 29 pass, 19.5 min; figures equal to signoff_7; IR at 1.25 x peak, specification's load: 2.43% VDD, 2.42% VSS"
cts_13,cts,0.0096,0.000,0.0051,,,,4031,5,"cts_9 with gate clusters of up to 10 within 100 um: mean 435.8 ps, 3471 func hold endpoints before repair; no gain"
cts_14,cts (stopped),,,,,,,,2,"cts_9 with BUFx16f and BUFx24 in the buffer list and a BUFx24 root: ungated mean 434.7 ps after the balance step; stopped in the port balance step with EST-0104 after two take-backs"
cts_15,cts (stopped),,,,,,,,2,"cts_9 with leaves of 30 within 35 um: ungated mean 449.0 ps, port registers -43.5 to +50.2 ps before their balance; stopped with EST-0104 in the port balance step"
cts_14b,cts,0.0120,0.000,0.0049,,,,4904,4,"cts_14 with the port balance step making early registers' own buffers itself (no insert_buffer): ran through, 57 such buffers, mean 438.0 ps; the tree stage with no plan set still equals signoff_8's 4_cts.odb byte for byte"
cts_16,cts (stopped),,,,,,,,4,"cts_9 with port input registers early (TREE_INPUTS_EARLY=1): 0 of 94 input-only leaves kept one buffer further up, since one BUFx12 (about 35 ps) takes them beyond 22 ps of the port mean; stopped after that step"
mutants_1,function,,,,,,,,2,"extra bench tests/egress_hold_tb.sv (egress outputs held while TVALID is low), run test=tags: mutant 96 caught, control draw 20 of 20 (19 of 20 before); with test=workload it still survived"
cts_17,cts,0.0156,0.000,0.0047,,,19933,3326,4,"cts_9 with the tree, its balance buffers and the clock gates in SLVT (TREE_VT=SL): mean 369.8 ps at SS by estimate, clock power 8.91 mW (tree_1 6.48), 115 balance buffers"
cts_18,cts,0.0171,0.000,0.0041,,,19939,3400,4,"cts_17 with the gates as ICGx3 (TREE_GATE_SIZE=3): mean 352.5 ps, clock power 8.82 mW"
cts_19,cts,0.0111,0.000,0.0043,,,19975,3696,4,"cts_9 with the gates as ICGx3 in LVT: mean 414.4 ps, clock power 6.57 mW"
cts_20,cts,0.0189,0.000,0.0023,,,19827,3240,4,"cts_18 with leaves sized to their load for 40 ps at SS in SLVT (TREE_LEAVES=sized): mean 352.2 ps, clock power 6.20 mW; a first attempt stopped with EST-0104 (sizing before the SRAM buffers' insert_buffer)"
cts_21,cts,0.0106,0.000,0.0045,,,19837,3307,4,"cts_18 with leaves sized in LVT (TREE_LEAF_VT=L; 424 BUFx4, 291 BUFx6f, 77 BUFx4f, 70 larger): mean 356.5 ps, 3076 func hold endpoints, clock power 5.71 mW; the plan taken into the flow at ea1405c"
cts_22,cts,0.0107,0.000,0.0044,,,19868,3604,4,"cts_19 with leaves sized in LVT: mean 409.4 ps, clock power 5.08 mW"
signoff_9,eco (sign-off),0.0313,0.000,0.0014,0,0,19932,,157,"make signoff of ea1405c (tree plan of cts_21) in a clean clone beside the checkout, 2 h 37 min (route stage 60.7 min, ECO round 52.8 min, sign-off 15.6 min): SIGNOFF FAIL, 27 pass; electrical: u_port0.u_egress.u_output_gate.u_icg/SE at 329.8 ps (limit 320), the scan-enable net of a moved clock gate; clk mean arrival 339.2 ps at SS"
signoff_10,eco (sign-off and release bars),0.0310,0.000,0.0007,0,0,19933,3857,,"the clone of signoff_9 moved to 0691bd2 (ECO round's slew mend), sign-off's folders emptied: ECO round 74.2 min, sign-off 18.4 min: SIGNOFF PASS, 28 pass incl. lock; clk mean arrival 339.3 / 266.6 / 226.4 ps, hclk 129.4 ps, standard-cell power 20.4 mW (clock 3.97), port registers 32.2 ps, clock-pin slew 39.0 ps; release 1.2"
cts_23,cts,,,,,,,,4,"tree stage of the committed scripts at 0691bd2 with every tree-plan setting empty on signoff_8's 3_place.odb: 4_cts.odb equal byte for byte to that of signoff_8 (release 1.1's tree)"
signoff_11,route (stopped),,,,,,,3917,,"release run of 3485ddf: killed in the route stage's second pass when the machine ran out of memory; its tree stage read 391.2 ps of port-register mean arrival by estimate (356.5 in signoff_9) and put in 3,917 hold cells"
cts_24,cts,,,,,,,,6,"signoff_11's 3_place.odb, clock gates cloned for groups of 24: mean arrival 409.9 ps by estimate"
cts_25,cts,,,,,,,,6,"signoff_11's 3_place.odb, leaves left as the builder's BUFx12: 393.2 ps"
cts_26,cts,,,,,,,,6,"signoff_11's 3_place.odb, clock gates where placement put them: 391.2 ps"
cts_27,cts,,,,,,,,5,"signoff_11's global placement with the spares removed before legalization: ungated mean 393.3 ps after the first balance step (stopped there)"
cts_28,cts,,,,,,,,6,"signoff_11's 3_place.odb, a buffer every 30 um of the tree's wires: 391.5 ps"
signoff_12,eco (sign-off and release bars),0.0164,0.000,-0.0007,0,0,,4566,167,"release run of 095f839 from an empty build folder: route 83.0 min, ECO round, sign-off: SIGNOFF FAIL; spare tie nets named as their cells stopped Yosys in 7 checks, 55 tie nets without parasitics, hold -0.7 ps at FF on one port input, clock-pin slew 64.4 ps, die 39,677 um2 over the locked outline; clk mean arrival 362.0 ps; the release bars failed the same way"
eco_trial_1,eco-layout,,,0.0147,0,0,,,,"metal revision on signoff_12's 6_final (as a stand-in base, digests of that file): patch of 4 spares (two spare ties, one AND2x2 a port), 4 base pins moved, 6 of 6 cut points proved, patched netlist equal to the resynthesised one over 4,096 random vectors; held route of 12 changed nets in two rounds (2 markers in round 1), 0 other nets moved, 0 cells changed; patched paths setup +386.6 ps at SS, hold +14.7 ps at FF; 11 of 43 GDS layers differ (M1 to M6, V1 to V5)"
s10a,cts,0.0118,0.000,0.0041,,,,3402,8,"075124a from an empty build folder to 4_cts, outline of RTL freeze fixed: port registers' mean arrival 378.4 ps at SS by estimate (391.2 in signoff_11), die 157.788 x 251.370 um"
cts_29,cts,,,,,,,2816,6,"s10a's 3_place.odb, H-tree divided until a branch holds fewer than 6 leaves: mean 354.5 ps, 1,734 tree buffers, 36.68 mW standard cells at SS by default activity"
cts_30,cts,,,,,,,2899,6,"as cts_29 with 4: mean 368.5 ps, 2,601 tree buffers"
cts_31,cts,,,,,,,2910,6,"as cts_29 with 8: mean 354.6 ps, 1,566 tree buffers, 36.62 mW"
cts_32,cts,0.0166,0.000,0.0045,,,,2869,6,"as cts_29 with 7, the plan: mean 355.0 ps, 1,610 tree buffers, 36.25 mW (36.02 in s10a)"
cts_33,cts,,,,,,,2768,6,"as cts_29 with 5: mean 349.4 ps, 1,984 tree buffers, 37.39 mW"
signoff_13,finish (sign-off of 6_final),-0.0152,-0.0152,-0.0107,0,0,,3509,126,"release run of 280298a from an empty build folder: route 70.3 min; the ECO round stopped on EST-0104 after its clock-pin mend swapped two leaf buffers under the extraction, so sign-off judged 6_final: SIGNOFF FAIL on slack and electrical only (26 pass, the tie-net and outline faults of signoff_12 gone); clk mean arrival 328.0 ps at SS, clock-pin slew 50.9 ps at TT, standard cells 21.14 mW"
ck3,eco (scratch),,,,,,,,4,"280298a's 6_final with 799ab27's clock-pin mend and design repair: 2 leaf buffers to BUFx6f (50.6 and 47.6 ps at SS), repair_design runs (93 buffers in 60 nets)"
signoff_14,eco (stopped),,,,,,,,150,"release run of 799ab27 from an empty build folder: stages to 6_final with the same slack tables as signoff_13 (route 88.9 min); ECO round: 2 leaf buffers sized for clock-pin slew, 93 slew buffers in 60 nets, 38 hold buffers and 4 hold-mend cells, +6.0 ps hold at FF in the round's view, slew mend found nothing; stopped in the round's detailed route when the session landed"
eco_dress_1,eco-layout (stand-in),,,,,,,,90,"metal revision on 799ab27's 6_final taken as 6_eco (digests of that file), 4 router threads: keep-outs alone stopped in round 2 (2 markers between the spare tie net of cluster 30 and its keep-out box); neighbours removed and routed again: 3, 1 and 1 markers in rounds 1 to 3, round 4 stopped for memory; neighbours opened to the router (f5266fa): router check clean in round 2, 0 other nets moved, 15 min"
signoff_15,eco (sign-off and release bars),0.0128,0.000,0.0021,0,0,20127,3897,188,"release run of cb831dc from an empty build folder, 8 router threads: route 93.3 min, ECO round 49.4 min (one round), sign-off 16.1 min: SIGNOFF PASS (28 passed), release bars pass (29); clk mean arrival 329.2 ps at SS, standard-cell power 21.18 mW, port registers 26.7 ps, clock-pin slew 44.6 ps, 952 spare cells; second make signoff in the same folder ran no flow stage; release 1.3"
signoff_16,eco-layout (sign-off and release bars),0.0128,0.000,0.0021,0,0,,3897,61,"metal revision of f5266fa on signoff_15's 6_eco: 4 spares, 12 changed nets in two rounds (3 neighbours opened, 0 other nets moved), 11 of 43 GDS layers changed; patched paths +285.0 ps setup SS, +10.3 ps hold FF; SIGNOFF PASS aulla_ftm-eco (29 passed), release bars pass (30); own scan-shift failed for want of the base's scan chain report in the build folder, passed with it; release 1.3.1"
fold_function,function,,,,,,,,5,"folded sources of 208eaae against release 1.3 with 1.3.1's patches: equal but for paths, the bench fix and the revision history; lock, design, bench (16 of 16), coverage (100% of lines and branches) and mutants (30 of 30, control 20 of 20) pass, SIGNOFF PARTIAL for --only; no drawn mutant on the changed lines, hand mutants of both caught; reset_offsets reaches 12 CONTROL, 11 sequence, 11 record and 6 bucket rounds (12, 0, 6 and 0 with 22 at ID before the fix)"
speed_1,place,0.0525,0.000,,,,19357,,3.1,"speed-grade trial of 8c59351 at CORE_PERIOD 1000 (the default), 3 threads: synthesis to 3_place; netlist and 1_synth.sdc equal byte for byte to those of 04b833d; 0 failing, 92 endpoints within 10%; runs/speed_trial.rst"
speed_2,place,-0.0253,-0.226,,,,19374,,3.2,"speed-grade trial of 8c59351 at CORE_PERIOD 909, 3 threads, same netlist: 23 failing, all record-loop results behind the modify_hit select fanout; 258 within 10%; runs/speed_trial.rst"
speed_3,place,-0.0506,-3.067,,,,19420,,3.1,"speed-grade trial of 8c59351 at CORE_PERIOD 833, 3 threads, same netlist: 175 failing (record loop 80, core reset 73, control 17, SRAM read 5), 799 within 10%; runs/speed_trial.rst"
speed_1_cts,cts,0.0317,0.000,0.0046,,,19969,2767,4.9,"tree stage of speed_1 (flow of 8c59351): 14 cells resized, 300 endpoints within 10%, SLVT 4.6%"
speed_2_cts,cts,0.0107,0.000,0.0046,,,19993,2928,5.3,"tree stage of speed_2: 88 cells resized (71 to SLVT), 0 failing, 576 within 10%; worst the record loop with 78 ps of clock skew from modify_hit to result"
speed_3_cts,cts,-0.0648,-3.160,0.0048,,,20061,3014,7.7,"tree stage of speed_3: setup met by repair, then broken by the hold repair's HB4xp67 cells on 213 pass_in paths (257 ps at SS); bucket loop -20.1 ps; 218 failing, 1266 within 10%"
signoff_17,eco (sign-off),0.0128,0.000,0.0021,0,0,20127,3897,162,"make signoff of cb831dc from an empty build folder, 8 router threads, without SIGNOFF_RECORD: 6_eco.odb and 6_eco.gds equal signoff_15's digests; place -14.45 ps (TNS -202.8), tree +16.6 ps; route 72.1 min, ECO round 54.6 min (one round, markers as in signoff_15), sign-off 19.3 min: SIGNOFF FAIL on record alone (cell area and wire length against release 1.2's table at cb831dc; every figure equals signoff_15's row); start of release 1.3.1's run"
place_4,place,0.0525,0.000,,,,19357,,3.1,"make place of 399b5ba (folded sources, flow of main's head) in a clean checkout from an empty build folder, 8 threads: the same slack as speed_1 on 3 threads"
signoff_18,eco-layout (sign-off and release bars),0.0128,0.000,0.0021,0,0,,3897,72,"release run of b0e79dc in a clean checkout on signoff_17's base files, 4 layout threads: without the scan chain report make eco-signoff stopped at eco-base-check naming it; with it, eco-signoff status 0 in 51.8 min (eco-layout 18.8 min, two rounds, 3 neighbours opened, 0 other nets moved; SIGNOFF PASS aulla_ftm-eco 29 passed; own checks and views with read-back pass), eco-release-bars status 0 in 20.2 min (30 passed); checkout clean throughout; release 1.3.1"
base909,cts,0.0107,0.000,0.0046,,,19993,2928,9.6,"make cts CORE_PERIOD=909 of 0a0f851 (main's head) in a clean clone, 4 threads: equal to the trial's speed_2 (record loop +10.7, pass-through +28.4, 6 slew misses)"
rtl909,cts,-0.0089,-0.024,0.0048,,,19988,2791,10.5,"45f0d34: modify_hit as eight copies per engine; record loop +10.1 (increment behind the select, 570 ps ripple), bucket +27.9, core reset -8.9 (5 failing)"
inc909,cts,0.0110,0.000,0.0048,,,20064,2880,10.3,"ca72382: loop increments kept as blocks of their own through synthesis; sequence +101.1, bucket +66.1, egress +42.1, pass-through +47.6; record loop +11.5 on the delay-sum adder"
int1,cts (crashed),,,,,,,,8.9,"778abba: with the delay-sum adder apart, select copies on the result gate's clock net, reset synchronizer at the centre of its loads, the 1.1 GHz sign-off set-up; repair_design stopped with signal 11 in findFlatDbNet"
int2,cts,-0.0163,-0.076,0.0049,,,20124,3182,14.8,"dfa9046: scan-order buffers removed at the end of the stage, SLVT swap (1,242 cells, 6.9%) and late design-rule repair; every class but pass-through (-7.0) above +33 ps; 26 slew misses, 25 on the delay-sum adder's tie net; sign-off equiv passes on 4_cts"
int3a,cts,-0.0130,-0.088,0.0048,,,20111,3097,14.5,"0f1b8a7: adder widens its narrow operand inside; record loop +45.1, core reset +105.6, every class but pass-through (-10.4, 11 failing; two RVT HB4xp67 per pass_in) above +79; 0 slew misses; 1,100 SLVT swaps, 6.8%"
int3b,cts,-0.0210,-0.234,0.0049,,,20117,3162,54.6,"0f1b8a7 with INPUT_HOLD=1: 1,277 input delay cells (1,201 HB4xp67 RVT) and 1,885 more from the generic repair; pass-through -18.3 (20 failing), other classes as int3a; not adopted"
rel1,eco (stopped),,,,0,0,,2798,,"trial of 6e3ea95 (held core reset, 1000 ps): tree +97.6 ps setup SS, +4.8 ps hold FF, 2,798 hold buffers, 413 SLVT swaps (6.0%); route 0 markers; one tie-low cell on the unused wd_in[31:24] of the four sequence banks (33 pins, 90 um) read 346 to 485 ps of slew at SS, beyond the ECO slew mend; stopped in its first ECO round; sign-off probe of 6_final: gatesim, equiv, structure pass, hold -24.1 ps at SS on scan_in[14] and 32 slew pins before the ECO round"
signoff_19,eco (sign-off and release bars),0.0557,0.000,0.0057,0,0,20224,3641,,"release run of bb45b4d from an empty build folder, 12 router threads: first attempt's route killed for memory beside a probe, then make signoff again in the same folder from the route (earlier stages up to date): route 46.6 min, ECO round 102.1 min (two rounds, the second for +0.7 ps hold at FF), sign-off 17.7 min: SIGNOFF PASS (28 passed); clk mean arrival 306.9 ps at SS, port registers 19.6 ps, clock-pin slew 42.8 ps, standard-cell power 21.02 mW, IR 2.59 / 2.71% own map; release 1.3.2"
