run,date,commit,stage,wns_ns,tns_ns,hold_wns_ns,overflow,drc,std_cell_area_um2,cells,note
p01,2026-12-23,079b387,place,-0.67,-2.97,-0.58,,,1067637,,first full placement: halt into the CB address mux and the quantizer's readiness cone
p02,2026-12-23,cb52c32,place,-0.09,-0.44,-0.52,,,,40595,RTL fixes of p01; BIST compare reduction registered
g01,2026-12-23,16591ab,groute,0.31,0.00,,635,,,,floorplan study for congestion (placement and global route only)
layout-1,2026-12-23,,final,-0.31,-4.65,-0.07,1804,3761,1085883,,first pass from placement to GDS; TNS at global route; clock report fails (skew 0.89 ns)
layout-2,2026-12-23,,final,-0.41,-2.76,-1.76,1913,3890,1098671,,tree skew bound 0.15 ns and macros a level early; sign-off slack and electrical run; hold miss is shift mode across clocks; clock report fails (insertion 3.44 ns from congested leaves)
layout-3,2026-12-23,,final,-0.43,-6.10,-0.13,2039,4131,1093202,,tree skew bound 0.2 ns with two root buffers; ring and TAP trees delayed to the core depth; shift hold from -1.76 to -0.13 ns; clock report fails (insertion 3.33 ns from congested leaves)
layout-4,2026-12-23,,final,-0.36,-4.76,0.09,1560,3706,1096599,,hold repair in func and shift modes at both corners; sign-off hold met in every mode and corner; setup misses are the BIST compare of the older netlist; clock report fails (insertion 3.31 ns from congested leaves)
layout-5,2026-12-23,,final,0.19,0.00,0.07,3,0,1147195,,new placement from the current RTL and floorplan; router and antennas clean; slack from the flow's extraction; clock report fails (insertion 3.02 ns at the BIST registers and skew 0.64 ns to the LB macros)
layout-6,2026-12-23,,final,-2.62,-37.92,0.08,,0,1154402,,macro clock move bounded to 0.25 ns ahead of the mean; skew 0.55 ns and port mean 2.72 ns meet; insertion 3.09 ns; shift-mode recovery misses on the TAP reset after hold padding against the delayed TAP tree (WNS and TNS are that recovery)
layout-7,2026-12-23,,final,-0.03,-0.04,0.04,,0,1153303,,ring and TAP trees at their own depth with shift-mode hold repair; sign-off slack misses by 0.03 ns on two BIST quarter registers; 45 scan enable pins over the slew limit; clock report fails (insertion 3.12 ns and port mean 2.69 ns)
layout-8,2026-12-23,,final,-0.15,-0.57,0.05,18,0,1160976,,scan_en and scan_mode freed for one design repair pass; scan enable slew misses from 45 to 13 pins; setup misses at the BIST quarter registers behind late RB macros; clock report fails (insertion 3.11 ns)
closure-1,2026-12-23,315d69c,final,0.31,0.00,0.05,140,405,1212567,58498,macro clock pins climb off shared leaves; scan_en alone freed at the tree and on global routes; sign-off slack electrical and clocks pass; clock report passes (insertion 2.93 ns); the 405 router violations are tap shorts of the power grid; the stages as committed also pass on this placement
closure-2,2026-12-23,2f688ce,final,0.03,0.00,0.09,133,0,1219674,59343,new placement after the tap and chain fixes; root buffers chosen nearest the target; tree 2.81-3.06 ns at the estimate gets no root buffer; router clean; sign-off slack and electrical pass; clock report fails (insertion 3.12 ns at the RB read data registers)
closure-3,2026-12-23,2f688ce,final,0.13,0.00,0.11,497,0,1225676,59709,placement of closure-2; wide-spacing rule on every tree level above the registers; RB branch tail cut; router clean in a longer run; sign-off slack electrical and clocks pass; clock report passes (insertion 2.99 ns and port mean 2.81 ns)
r02,2026-12-23,fa2f2d7,signoff,0.269,0.00,0.059,0,0,1226322,60014,SIGNOFF PASS; clock insertion 3.088 ns and partial power 55.5% miss the project's own checks
closure-4,2026-12-23,2f688ce,final,0.32,0.00,0.08,381,0,1214191,58963,placement of closure-2; tree skew bound 0.3 ns gives a plain tree of 2.45-2.75 ns at the estimate and three root buffers; router clean; sign-off slack electrical and clocks pass; clock report passes (insertion 2.98 ns and port mean 2.79 ns)
r03,2026-12-23,dc53f68,signoff,,,,0,0,,,slack passes;clock report and power at three loads pass; sign-off fails on one pin 0.5 fF over its capacitance limit
r04,2026-12-23,dc53f68+closure-4,signoff,,,,0,0,,,layout stages of closure-4: insertion 2.883 ns but 14 pins over the slew limit; not kept
closure-5,2026-12-23,dc53f68,final,-0.15,-0.15,0.07,99,0,1220248,59345,new netlist with the RB and reference input root gates; stages of closure-4; clock report passes (insertion 2.88 ns and port mean 2.74 ns); sign-off fails setup on the RB root gate enable and slew on one net behind a weak repair inverter
r05,2026-12-23,360335e,signoff,0.176,0.00,0.019,0,0,1227148,60175,SIGNOFF PASS and every project check passes; signed off
fp-a,2026-12-23,dc53f68,groute,0.13,0.00,0.10,135,,,,new outline 3180 x 2120 um with the histogram macros in the reference column; kept
fp-b,2026-12-23,dc53f68,groute,0.06,0.00,0.10,444,,,,histogram macros on top of the coefficient column; quantizer spread along the corridor; not kept
fp-c,2026-12-23,dc53f68,final,,,,,0,,,fp-a with the reference column's first gap 120 um; router clean; clock report misses the port-register target (2.743 ns)
fp-d,2026-12-23,dc53f68,final,0.355,0.00,-0.007,84,0,,,root gates together at the clock root; clock report 2.961 ns latest; sign-off fails scan-enable slew and one hold end
F,2026-12-23,03067ff,final,0.20,0.00,0.10,529,8,,,new RTL; searched root pads; insertion 3.035 ns at the coefficient buffer's branch; ECO hold of 1692 buffers left 8 router violations
F2,2026-12-23,03067ff,route,,,,,0,,,F with the wide-spacing rule on every tree level; post-route hold -0.24 ns as in F; stopped
F3,2026-12-23,03067ff,route,,,,,692,,,F2 with leaf clusters of at most 50 um; router did not converge; stopped
I,2026-12-23,03067ff,final,0.22,0.00,0.10,,0,,,branches balanced on global routes with scaled layer RC and on the extracted route; insertion 2.979 ns
I4,2026-12-23,03067ff,final,-0.096,0.00,0.081,,0,,,late leaves moved a level up; clock report passes (2.929 ns); sign-off fails clock-pin slew under a clock gate and setup into CB1
I6,2026-12-23,03067ff,final,-0.027,-0.03,0.087,,0,,,leaf moves only under strong buffers; clock slew passes; insertion 2.961 ns misses the 2.95 ns design target; setup into CB1 through ECO hold buffers
I7,2026-12-23,03067ff,final,0.123,0.00,0.088,,0,,,branch target 2.76 ns and leaf limit 2.86 ns; hold repair keeps the setup margin; clock report passes (2.936 ns); clock-pin slew 167 ps on 8 pins under 8 buffers and three data loads over
I8,2026-12-23,03067ff,final,0.127,0.00,0.091,,0,,,registers moved only under 16 buffers and a last slew and load repair in the ECO; clock report passes (2.941 / 0.402 / 2.770 ns); sign-off slack electrical and clocks pass
rc1,2026-12-23,72e9a92,final,0.13,0.00,0.09,,0,1209700,,clean build of the new outline; clock report 2.941 / 0.402 / 2.770 ns; utilization 51.58% placed and 52.95% final; every project check passes; partial load 53.0%
r06,2026-12-23,27ac738,signoff,0.127,0.00,0.091,,0,1209700,,release run of the new outline; SIGNOFF PASS with --record (30) and --release (31); every project check passes
hold-e1,2026-12-23,621189e+,final,0.27,0.00,0.04,,0,,,no hold repair at the tree; extraction rules for estimates; ECO margin 0.04; chains by local gate; 1079 hold cells (15441 um2) of which ECO 102; insertion 3.158 ns fails
hold-e2,2026-12-23,621189e+,final,,,,,0,,,macro clocks 0.3 ns ahead and ring and test roots padded; 1662 hold cells; skew 0.908 ns fails; macro lead dropped
hold-e4,2026-12-23,621189e+,final,0.23,0.00,0.04,,0,,,ring and test roots padded; ECO times shift mode on the extraction; 855 hold cells (11153 um2) of which ECO 36; insertion 3.192 ns fails
hold-e5,2026-12-23,621189e+,final,0.29,0.00,0.05,,0,,,outline 3157.44 x 2104.96 um; tree on the platform RC; 814 hold cells (11231 um2) of which ECO 12; 53.09% final; insertion 2.961 and port mean 2.742 miss their design targets
hold-e6,2026-12-23,621189e+,final,0.30,0.00,0.04,,0,,,weak buffer above a late leaf made stronger; root offset 0.185 ns; clock report passes (2.893 / 0.370 / 2.750 ns); 939 hold cells
hold-e8,2026-12-23,621189e+,final,0.20,0.00,0.04,,0,,,ring padding after the tree's setup repair; branches to 2.78 ns; clock 2.903 / 0.342 / 2.758 ns; 901 hold cells (13082 um2); sign-off hold -0.029 ns at RB macro inputs (fast corner with 0.88 C)
hold-e9,2026-12-23,621189e+,final,,,,,0,,,ECO timed both corners with sign-off's scaled capacitance and cut resistances; sign-off setup +0.122 ns hold +0.049 ns; flow read setup 0.05 ns
hold-e10,2026-12-23,621189e+,final,,,,,0,,,ECO on one extraction with cut resistances, fast scaled; branches read up to 0.115 ns later and were moved; skew 0.540 ns, port mean 2.715 ns
hold-e11,2026-12-23,621189e+,final,,,,,0,,,ECO fast corner scaled without cut resistances; sign-off hold -0.005 ns at RB macro inputs
hold-e12,2026-12-23,621189e+,final,0.20,0.00,0.06,,0,,,ECO fast corner on its own extraction with cut resistances and 0.88 C; 964 hold cells (13735 um2) of which ECO 70; sign-off setup +0.236 hold +0.062 ns; clock as e8
rc2,2026-12-23,d79acc5,signoff,0.236,0.00,0.062,,0,1171100,,clean build of release 1.1; views committed in 2da1ffb; SIGNOFF PASS with --record (30); project checks 9 of 9; 964 hold cells (13735 um2); clock 2.903 / 0.342 / 2.758 ns; 53.13% final
r07,2026-12-23,bb3034a,signoff,0.236,0.00,0.062,,0,1171100,,release 1.1 from a clean checkout (build rc3, final DEF identical to rc2); SIGNOFF PASS with --release (31); project checks 9 of 9; idle power 1.66 mW misses release 1.0's 1.59 mW
pw-1,2026-12-23,7a8553f+,final,,,,,,,,vertical transform wakes on its start request; reference input on a beat taken or a movable head; ring shift register enable (not gated by synthesis); power 38.84/1.78/19.87 mW (51.2%)
pw-2,2026-12-23,cdd6939,final,0.20,0.00,0.04,,0,,,control unit root gate; crossing side gates; ring shift register gate; power 37.98/0.84/18.89 mW (49.7%); sign-off 45.08/0.94/22.80 mW (50.6%); sign-off clocks failed on one register's clock slew (181 ps)
pw-3,2026-12-23,cdd6939+,final,0.32,0.00,0.04,,0,,,trim_tail moves kept within 200 um at both stages; port-register mean 2.740 ns misses the 2.75 ns target
pw-4,2026-12-23,cdd6939+,eco,,,,,,,,a buffer beside every register over 200 um from its buf_16 at the ECO stage: 17 registers, stopped
pw-5,2026-12-23,2333a6e,final,0.20,0.00,0.04,,0,1167844,,ECO buffers registers whose clock slew is over 0.12 ns (one register); clock 2.914/0.351/2.767 ns; sign-off clocks slack electrical pass (setup +0.179 hold +0.067); 971 hold cells (13236 um2) of which ECO 164
rc4,2026-12-23,4d02350,signoff,0.179,0.00,0.067,,0,1167844,,clean build of release 1.2 (final DEF as pw-5); SIGNOFF PASS with --record (29; lock not applicable outside the project's folder); project checks 10 of 10; power 37.98/0.84/18.89 mW (49.7%)
r08,2026-12-23,e7d06a3,signoff,0.179,0.00,0.067,,0,1167844,,release 1.2 from a clean checkout beside the lock (build rc5, final DEF identical to rc4); SIGNOFF PASS with --release (31); project checks 10 of 10; power 37.98/0.84/18.89 mW (49.7%), sign-off 45.08/0.94/22.80 mW (50.6%)
l1,2026-12-24,d4c8ceb,signoff,0.249,0.00,0.068,,0,1173300,,rebuild for the reference-input fix: clock report fails insertion 2.954 ns (target 2.95) and u_rin_gate enable 0.767 ns (0.8); five branches padded at ECO; power 38.17/0.88/19.05 mW script and 45.28 mW sign-off
l2,2026-12-24,815e032,signoff,0.269,0.00,0.068,,0,1173700,,"ECO repairs root gate enables to 0.85 ns and pads no branch past the tail limit: insertion 2.868 ns and rin enable 0.945 ns pass but port register mean 2.719 ns misses its 2.75 ns target (bitstream, front and rout branches left early)"
l4,2026-12-24,b95164c,eco,0.263,0.00,0.070,,0,1174191,,"pad bound 0.02 ns past the tail limit: clock 2.890/0.350/2.776 ns, least enable 0.894 ns; power 38.15/0.88/19.03 mW script, 45.25 mW sign-off (release 1.2 figures missed); final DEF as rc6 and rc7"
rc6,2026-12-24,6aee5ae,signoff,0.263,0.00,0.070,,0,1174191,,clean build of release 1.3 beside the lock; SIGNOFF PASS with --record (30); project checks 12 of 12; 1057 hold cells (14145 um2) of which ECO 118
r09,2026-12-24,9f3d8db,signoff,0.263,0.00,0.070,,0,1174191,,"release 1.3 from a clean checkout beside the lock (build rc7, final DEF identical to rc6); SIGNOFF PASS with --release (31); project checks 12 of 12; power 38.15/0.88/19.03 mW (49.9%), sign-off 45.25/0.97/22.94 mW (50.7%)"
rc8,2026-12-24,99855ac,signoff,0.240,0.00,0.069,,0,1176675,,"ECO 1 on release 1.3, clean build beside the lock: SIGNOFF PASS xse_top (30) with its DEF unchanged and xse_top_eco1 (32) with --record; project checks 24 of 24; 306 cells added, 76 removed, 17 resized, 5 moved, 745 nets rerouted"
r10,2026-12-24,336a8af,signoff,0.240,0.00,0.069,,0,1176675,,"release 1.4 from a clean checkout beside the lock (build rc9, both final DEFs identical to rc8); SIGNOFF PASS with --release xse_top (30) and xse_top_eco1 (33); project checks 24 of 24; power 38.18/0.875/19.04 mW script, 45.29/0.970/22.95 mW sign-off; 1058 hold cells"
hold-h1,2026-12-24,cda59ee,final,0.249,0.00,0.069,,0,1171166,,"global-route hold repair of the input-port paths alone first; 878 hold cells (11193 um2) of which ECO 127, 119 unneeded (13.6%) by the account; clock 2.908/0.376/2.774 ns, least enable 0.890 ns; sign-off timing group only"
hold-h2,2026-12-24,e8293c9,final,0.282,0.00,0.056,,0,1169787,,"h1 with global-route hold repair of missed ends only; 746 hold cells (9723 um2) of which ECO 209, 48 unneeded (6.4%) by the account (51 with sign-off's fast SPEF); clock 2.928/0.380/2.772 ns, least enable 0.921 ns; sign-off timing group passes"
l2-1,2026-12-24,0314a95,final,,,,,,,,"release 2.0 RTL with release 1.4's flow: clock report fails its limit, latest 3.004 ns (runs/spares-1.rst)"
l2-4,2026-12-24,aa9dd42,final,,,,,,,,"weak leaves made stronger: latest 2.945, skew 0.373, port mean 2.762 ns, no spares"
s-5,2026-12-24,bc6da4e,final,,,,,,,,"73 spare groups, leaves moved or split below gate copies, slow edges padded before balancing: clock 2.938/0.401/2.798 ns, 97 of 97 spare leaves"
s-9,2026-12-24,d93e2be,final,,,,,,,,"70 spare groups, port branches' pads: clock 2.903/0.379/2.770 ns, 98 of 98 spare leaves within 43.5 um; the release 2.0 layout"
r11,2026-12-24,2f1f8bf,signoff,0.063,0.00,0.058,,0,1189169,,"release 2.0: record on the build of d8c4417 (SIGNOFF PASS, 31), release check in clean build rc10; setup bar +0.10 missed (scan_in[0] to the TAP reset synchronizer), idle 1.00 mW against 0.96; power 38.34/1.00/19.27 mW script, 45.45/1.10/23.18 mW sign-off; 804 hold cells, 4.1% not needed"
s8-a,2026-12-24,b232d60,final,0.168,0.00,0.056,,,,,"chain 0 opens with a core clock register: setup +0.168 ns (r11 +0.063), idle 1.00 to 1.06 mW with the tree builder's trunk sizes (runs/bars-1.rst)"
s8-b,2026-12-24,ced6195,final,0.315,0.00,0.056,,,1192903,,"and the clock trunk sized down (22 buffers): idle 0.89 mW, partial 18.85 mW, clock 2.886/0.397/2.780 ns; the release 2.0 layout"
r12,2026-12-24,d1878dd,signoff,0.315,0.00,0.056,,0,1192903,,"release 2.0: record on the build of 65e3eeb (SIGNOFF PASS, 31), release check in clean build rc12; every bar met; power 37.88/0.89/18.85 mW script, 44.99/0.99/22.77 mW sign-off; 910 hold cells, 4.9% not needed"
d1,2026-12-25,55be1bb,eco,0.315,0.00,0.056,,0,,,"ECO 2 rehearsal (make eco2-drill, one-term change of the video input's hand-over): 6 spares of group 10, 14 nets touched and rerouted, equivalence, frozen, goals, DRC, LVS, antennas and slack pass (runs/eco-2.rst)"
r13,2026-12-25,640f88c,signoff,0.315,0.00,0.056,,0,1192903,,"release 2.1: xse_top_eco2 record on release 2.0's build, release check in clean build rc13; ECO 2 changes no cell and no net; power 37.88/0.89/18.85 mW script, 44.99/0.985/22.77 mW sign-off"
e3,2026-12-25,6388b5a,eco-plan,,,,,,,,"ECO 3 (M2) on release 2.1, change finder and reach check on r13's build: formulations wait on strobe and pop / in the head's permission / with a kept hold select need 250 / 160 / 110 cells and leave 150 / 67 / 35 without a free spare within 300 um; blocked (runs/eco-3.rst)"
c14,2026-12-25,f80995e,signoff,0.315,0.00,0.056,,0,1192903,,"release check of main after ECO 3 was blocked (clean build rc14, make signoff --release): SIGNOFF PASS xse_top (32) and xse_top_eco2 (33, record compared), 33 of 33 project checks, final DEFs as release 2.1's, ECO check passing"
o1,2026-12-25,4e53de0,final,,,,,0,1196600,,"outline 3171.84 x 2114.56 um at 53% for the new reference input: 52.98% final; spare reach fails at 308.9 um beside HM0's pins; clock report 2.934 / 0.383 / 2.772 ns (runs/outline-3.rst)"
o2,2026-12-25,f87c956,final,0.125,0.00,0.057,,0,1201500,,"spare groups placed after the placement's repair: 53.06% final, every floorplan check passes, sign-off slack and electrical pass; clock report misses insertion at 3.004 ns in the quantizer's branch (runs/outline-3.rst)"
o3,2026-12-25,f87c956+,final,,,,,0,1211600,,"trial: late leaves take out a single-load buffer above them; 28 taken out, clock report 3.020 / 0.695 / 2.794 ns with CB4's clock at 2.325 ns; not kept"
t1,2026-12-25,780b438,final,,,,,0,1199915,,"release 2.1's sources with M2 on release 2.0's die: 53.57% final, above the floorplan bound; clock report 2.896 / 0.414 / 2.753 ns; setup +0.189, hold +0.065 ns (sign-off subset); power 38.22 / 0.74 / 19.06 mW by the script"
t2,2026-12-25,181990f,final,,,,,0,1196952,,"mended reference input on release 2.0's die: 53.52% final; root pad search ends at 3.076 ns for 2.975; clock report 3.127 / 0.643 / 2.769 ns, fails insertion and skew; power 39.19 mW full by the script (runs/clock-root-1.rst)"
t2b,2026-12-26,f05b85d,final,,,,,0,1189900,,"t2 with a second pad tried in each round of the root search: 2.972 ns for 2.975; clock report 3.184 / 0.689 / 2.790 ns, latest at the reference capture leaves; 53.41% (runs/clock-root-1.rst)"
r3a,2026-12-26,13072fa,final,0.257,0.00,0.049,,0,1197020,,"new outline with the root pad search: every clock target met (2.907 / 0.390 / 2.766 ns, rin enable 0.872 ns), 52.99% final, 911 hold cells; power 38.86 / 0.64 / 19.19 mW script, 45.90 / 0.74 / 23.07 mW sign-off, above release 2.0's rebuild budget at full and partial load (runs/clock-root-1.rst)"
r14,2026-12-26,5ad7050,signoff,0.257,0.00,0.049,,0,1197020,,"release 3.0: record on the build of 13072fa (SIGNOFF PASS, 31 checks), 13 project checks passing there, release check in clean build rc15 (make signoff --release, SIGNOFF PASS with 32 checks, 14 project checks, same final DEF); power 38.86/0.64/19.19 mW script, 45.90/0.74/23.07 mW sign-off; 911 hold cells, 5.6% not needed; full load by the script 0.3% above release 2.0's rebuild budget"
c1,2026-12-26,9de9ed7,route,,,,,1237,1185200,,"cut-frame redo with a 63-bit copy path on release 3.0's die: 52.81% placed; the transform's copy and read-back registers pulled into the coefficient column's channels, detailed routing stopped with 1,237 violations there (runs/outline-4.rst)"
c2,2026-12-26,e5073ba,final,,,,,0,1252500,,"serial copy path on the 3191.04 x 2127.36 um outline: 53.22% final, routed clean; clock report 3.062 / 0.574 / 2.788 ns, misses insertion and the skew target at the TAP's clk registers (runs/outline-4.rst)"
c3,2026-12-26,e5073ba,final,,,,,0,1252800,,"c2 with weak buffers above late leaves made buf_8: clock report 2.980 / 0.492 / 2.778 ns, over the 2.95 ns insertion target (runs/outline-4.rst)"
c4,2026-12-26,e5073ba,final,,,,,0,,,"c3 with a single-load buffer below a buf_16 taken out: 2.895 / 0.639 / 2.773 ns, skew over the limit from BIST registers made earlier (runs/outline-4.rst)"
c5,2026-12-26,370e1a2,final,0.217,0.00,0.035,,0,1247200,,"the tail step leaves buffers with a register earlier than 2.55 ns below: 2.859 / 0.400 / 2.776 ns, 53.14% final, sign-off slack and electrical pass; power 40.67 / 0.94 / 20.08 mW script, above release 2.0's rebuild budget at full and partial load (runs/outline-4.rst)"
r15,2026-12-26,c5807b3,signoff,0.217,0.00,0.035,,0,1247200,42616,"release 3.1: cut frames closed at their last complete pair; record on the build of 7fee69f (30 checks passing, the drop check failed on supply points off the taps and passed again with them corrected), release check in build rc16 of c5807b3 (make signoff --release, SIGNOFF PASS with 32 checks, 14 project checks, same final DEF); power 40.67/0.94/20.08 mW script, 47.92 mW sign-off; 1,079 hold cells, 4.7% not needed"
d1,2026-12-26,3366151,final,0.285,0.00,0.060,,0,,42715,"mended reference input, pins by region as in release 3.1: clock 2.925 / 0.394 / 2.806 ns, every clock target met; 211 of 280 signal pins at other positions than in release 3.1 (runs/pins-1.rst)"
d2,2026-12-26,65d8687,final,0.277,0.00,0.060,,0,,42715,"d1 with every pin held at release 3.1's position (not committed): clock insertion 3.016 ns, over the 3.0 ns limit (runs/pins-1.rst)"
d3,2026-12-26,65d8687,final,,,,,0,,42715,"d2 with the tail step making the widest buf_8 of a late chain a buf_16 (not committed): 2.973 ns, 73 buffers changed (runs/pins-1.rst)"
d4,2026-12-26,65d8687,final,,,,,0,,42715,"d3 only on nets over 500 um (not committed): 2.959 ns, over the 2.95 ns target; pins by region kept for release 3.2 (runs/pins-1.rst)"
r16,2026-12-26,6dd5b3d,signoff,0.315,0.00,0.046,,0,1249871,42699,"release 3.2: reference packets keep their own frame, whole packets hold their half from the load of their last word; first record on d804fdb failed spare-leaves (group 39, 91.8 um), tail trim mended; record on the build of f599369 (SIGNOFF PASS, 31 checks, 14 project checks); power 40.80/0.70/19.90 mW script, 48.06 mW sign-off; 927 hold cells, 8.1% not needed"
