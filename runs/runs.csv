run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,note
sizing,2026-12-23,4bbe865,synthesis,,,,,,344782,37178,"TAIL_LEN 10 to 16 synthesized at ss; 10 chosen (37,178 cells); area is logic only"
place-0,2026-12-23,e10dfde,detailed placement,-0.95,,,,,,,"repair_design alone: lane adders of fa_1 cells and weak scan flops miss at ss"
place-1,2026-12-23,e10dfde,detailed placement,-0.20,-1.19,,,,401012,42096,"synthesis with 5% extra late derate and one setup repair pass; target -0.67 ns met"
bench-1,2026-12-23,d4fb123,RTL bench,,,,,,,,"11 runs pass; latency 266; 75.002 Msym/s; coverage 100/100 %; mutants 29/30 and 18/20"
cts-1,2026-12-23,026d806,clock tree,-3.148,-1438.68,,,,412532,42897,"setup repaired with the test straps free: scan_en reached the hclk scan enables under a clk input budget plus the tree latency; setup is now repaired in func alone"
gr-1,2026-12-23,026d806,global route,0.512,0.00,,3085,,422471,42842,"cuts of 0.45/0.35/0.10/0.10 on met1 to met4 left 3,085 tracks over the cut capacity; 0.30/0.15 on met1/met2 left 57"
route-0,2026-12-23,026d806,detailed route,,,,49,2,,,"stopped after 9 minutes of restarts: addr1[5] of three memories open on met4; each idle-port input now gets its own tie"
quick-1,2026-12-23,56aa5ca,sign-off slack and electrical,0.611,0.00,-0.950,,,420571,42822,"removal of rst_n at the reset synchronizer in shift; hold is now repaired in both modes"
quick-2,2026-12-23,56aa5ca,sign-off slack and electrical,0.444,0.00,0.104,79,,411039,42404,"slack and electrical pass; met1/met2 cuts then lowered to 0.25/0.10"
signoff-1,2026-12-23,56aa5ca,sign-off (whole),0.402,0.00,0.104,16,0,410545,42357,"FAIL: rtl sync/hresetn, structure unread_input, record; make signoff's scan check stopped at a bufinv_8, now kept out of repair"
quick-3,2026-12-23,e43db3d,sign-off slack and electrical,0.439,0.00,0.105,8,,410127,43157,"slew 2.64 ns on the scan_en tree and 33 fF on memory outputs; repair_design added at global route"
quick-4,2026-12-23,1090315,sign-off slack and electrical,0.380,0.00,0.105,9,,411395,43181,"scan_en tree still at 2.57 ns, constant in both modes; repair_design now runs with the test straps free"
quick-5,2026-12-23,1090315,sign-off slack and electrical,0.503,0.00,0.091,6,,412872,43282,"slack and electrical pass"
signoff-2,2026-12-23,1090315,sign-off (whole),0.503,0.00,0.091,6,0,412872,43282,"OPEN: 29 passed, rtl sync/hresetn pending on design.json; figures recorded; make signoff's clock targets miss at ss"
rtl-1,2026-12-23,1090315,"sign-off rtl, crossings, design",,,,,,,,"rtl passes once design.json gives hresetn ""sync"": false; the pending row is removed"
signoff-3,2026-12-23,1090315,sign-off (whole),0.503,0.00,0.091,6,0,412872,43282,"PASS: 31 passed, record within its bounds; design.json gives hresetn as asynchronous; make signoff's clock targets still miss at ss"
cts-x1,2026-12-23,4297fa9,clock tree,0.320,,0.101,,,,,"clock gates cloned: ss insertion 4.72-5.56 ns, skew 0.844 ns with derates; worse"
cts-x2,2026-12-23,4297fa9,detailed route,0.325,0.00,0.102,,0,,,"clock inverters in the tree: ss insertion 3.69-4.32 ns, skew 0.631 ns with derates; quick sign-off passes; not adopted"
cts-x3,2026-12-23,4297fa9,clock tree,0.332,,0.107,,,,,"cts-x2 with a wide-wire rule: no change"
signoff-4,2026-12-23,43d0bbe,sign-off (whole),0.503,0.00,0.091,6,0,412872,43282,"PASS: 30 passed, from a full rebuild of the committed files; reset and scan checks pass; clk insertion at ss misses the project's bound"
quick-6,2026-12-23,4edcb57,sign-off slack and electrical,0.431,0.00,0.068,,,411278,43278,"split hypothesis gate; hold repaired to 30 ps with the router's padding of narrowly met endpoints still on (255 hold buffers); ECO forecast 8 cells; routed clk insertion at ss 3.423-3.722 ns"
quick-7,2026-12-23,4edcb57,sign-off slack and electrical,0.445,0.00,0.069,,,,,"padding off, 30 ps correlation margin as hold uncertainty; 20 hold buffers inserted by the tree stage and none at global routing"
cts-a1,2026-12-23,4edcb57,clock tree,0.406,,0.076,,,410756,42914,"hypothesis gate split by lane, stock tree: ss insertion 3.554-3.762 ns, skew 0.208 ns (placement estimates)"
cts-a2,2026-12-23,4edcb57,clock tree,0.353,,0.071,,,409351,43009,"leaf clusters of 30 pins over 100 um: ss insertion 3.383-3.637 ns, skew 0.254 ns; adopted"
cts-a2b,2026-12-23,4edcb57,clock tree,0.347,,0.048,,,414436,43229,"clusters of 40 pins over 120 um: ss insertion 4.279-4.458 ns, one level more"
cts-a3a,2026-12-23,4edcb57,clock tree,0.309,,0.092,,,415415,44265,"gates moved to the middle of their registers: ss insertion 3.737-4.031 ns"
cts-a3b,2026-12-23,4edcb57,clock tree,0.204,,0.074,,,,,"hand-built root with separate gate and ungated branches: ss insertion 3.450-5.085 ns, skew 1.635 ns"
signoff-5,2026-12-23,13a817c,sign-off (whole),0.413,0.00,0.068,0,0,410410,43228,"FAIL: 30 passed, rebuilt failed (feed points of the 2.8 um wider die); reset and scan checks pass; ECO forecast 17 cells; clk insertion at ss 3.245-3.503 ns"
signoff-6,2026-12-23,d1757e2,sign-off (whole),0.413,0.00,0.068,0,0,410410,43228,"PASS: 31 passed, full rebuild of the base on a new machine (final.def as before); reset, scan, outline, hold-buffer and forecast checks pass; clk insertion at ss 3.245-3.503 ns; ECO forecast 17 cells"
eco-1,2026-12-23,d1757e2,flight ECO,0.311,,0.044,,,,,"slew margin 5%: stage stopped, a new buffer's input read 1.03 ns after routing and fill"
eco-2,2026-12-23,d1757e2,flight ECO,0.197,,0.046,,,,,"slew margin 12%: 151 cells changed (91 added, 54 resized, 6 moved), no hold endpoint under 60 ps"
signoff-eco-1,2026-12-23,d1757e2,sign-off rsse_eco (whole),0.412,0.00,0.049,0,0,410860,,"FAIL: 29 passed; electrical: 5 pins of the scan enable tree at 1.003 ns (ss); record had no row"
eco-3,2026-12-23,d191ea4,flight ECO,0.194,,0.046,,,,,"test straps free for slew repair and count: 146 pins over 1.0 ns before, 0 after; 184 cells changed (100 added, 74 resized, 10 moved)"
quick-eco-1,2026-12-23,d191ea4,sign-off rsse_eco slack and electrical,0.414,,0.049,,,,,"both pass on eco-3"
signoff-7,2026-12-23,d191ea4,sign-off (whole),0.413,0.00,0.068,0,0,410410,43228,"PASS rsse: 30 passed, --record; project scripts pass but clk insertion at ss (3.245-3.503 ns, pending); hand-off views of both databases built and read back"
signoff-eco-2,2026-12-23,d191ea4,sign-off rsse_eco (whole),0.414,0.00,0.049,0,0,410950,,"PASS rsse_eco: 30 passed, --record; 184 of 1,294 cells changed; reset and scan checks pass; 20 hold buffers 0.02%; clk insertion at ss 3.240-3.489 ns"
release-1.0,2026-12-23,79be97c,make signoff (clean checkout),0.413,0.00,0.068,0,0,410410,43228,"PASS rsse and PASS rsse_eco, 30 passed each; reset, scan, hand-off pass on both; make exits 2 on clk insertion at ss (pending); CI on the same commit: 5 passed, 0 failed"
release-rsse,2026-12-23,79be97c,sign-off --release (whole),0.413,0.00,0.068,0,0,410410,43228,"SIGNOFF PASS rsse: 30 passed, release bars applied, clean checkout"
release-rsse-eco,2026-12-23,79be97c,sign-off rsse_eco --release (whole),0.414,0.00,0.049,0,0,410950,,"SIGNOFF PASS rsse_eco: 30 passed, release bars applied, clean checkout"
cts-a4,2026-12-23,1dad0ac,clock tree,0.319,,0.071,,,411153,42884,"clk pin over the gap between macro columns 0 and 1 (x = 818.6 um): ss insertion 4.604-4.828 ns, skew 0.224 ns (placement estimates); worse than 1.0 (3.383-3.637)"
cts-a4b,2026-12-23,1dad0ac,clock tree,0.367,,0.057,,,411790,42502,"cts-a4 with the clock gates beside the first buffer: ss insertion 4.945-5.280 ns"
cts-a4c,2026-12-23,1dad0ac,clock tree,0.257,,0.052,,,411398,43504,"cts-a4 with a skew bound of 0.25 ns: ss insertion 4.542-4.976 ns, skew 0.434 ns"
cts-a4d,2026-12-23,1dad0ac,clock tree,0.357,,0.056,,,412277,42844,"cts-a4 with leaf clusters of 20 pins over 60 um: ss insertion 4.343-4.582 ns"
cts-a4e,2026-12-23,1dad0ac,clock tree,0.283,,0.062,,,418870,43423,"hand-built top from the gap entry: ss insertion 2.405-4.026 ns, skew 1.622 ns; gated branches 1.0-2.5 ns behind their gates"
cts-a4r,2026-12-23,1dad0ac,detailed route,0.255,0.00,0.056,,,409655,42940,"cts-a4 routed, sign-off slack/clocks/electrical pass; clk at ss 4.271-4.526 ns with sign-off's parasitics; port buf_2 on 460 um of trunk costs 0.50 ns; 1.0 floorplan kept"
forecast-1.0,2026-12-23,1dad0ac,ECO forecast on the 1.0 base,,,,,,410250,43164,"straps free, nets over the ECO's 0.88 ns repair target: 76 nets (17 over 1.0 ns), 16 on the straps' trees; 76 with the straps held"
signoff-8,2026-12-23,1dad0ac,sign-off (whole),0.413,0.00,0.068,0,0,410410,43228,"PASS rsse: 31 passed (lock included); layouts of release 1.0 rebuilt bit for bit (final.def 41aec747); forecast with straps free 76 cells; clk insertion at ss 3.245-3.503 ns (pending)"
signoff-eco-3,2026-12-23,1dad0ac,sign-off rsse_eco (whole),0.414,0.00,0.049,0,0,410950,,"PASS rsse_eco: 31 passed; 184 of 1,294 cells changed; reset, scan and hand-off pass on both databases"
faults-quick,2026-12-23,5ad031c,sign-off faults only,,,,,,,,"5 of 5 quick faults caught in 58 s; 3 more run with --release"
release-1.1,2026-12-23,40db04e,make signoff (clean checkout),0.413,0.00,0.068,0,0,410410,43228,"PASS rsse (32 passed, lock and 5 quick faults included) and PASS rsse_eco (31 passed); final.def 41aec747 as 1.0; reset, scan, hand-off pass on both; forecast 76 cells; make exits 2 on clk insertion at ss (pending); CI on the same commit: 5 passed, 0 failed"
release-1.1-rsse,2026-12-23,40db04e,sign-off --release (whole),0.413,0.00,0.068,0,0,410410,43228,"SIGNOFF PASS rsse: 32 passed, release bars; faults 8 of 8 caught in 218 s"
release-1.1-rsse-eco,2026-12-23,40db04e,sign-off rsse_eco --release (whole),0.414,0.00,0.049,0,0,410950,,"SIGNOFF PASS rsse_eco: 31 passed, release bars; 184 of 1,294 cells changed"
r2-bench-1,2026-12-23,aca2e13,RTL bench (revision 2),,,,,,,,"revision 1 bench on the patched RTL: 8 of 11 runs pass, ID and CTRL[3] read-back fail as intended; sign and magnitude bit for bit in scratch benches after the format edge was corrected to t + 3"
scan-description,2026-12-23,7c83979,sign-off faults only,,,,,,,,"rsse_scan.stil in both hand-off sets: 8 chains, 318 and 598 or 599 flops, 4,505 in all; 6 of 6 quick faults caught in 34 s, scan_order_swap among them"
r2-bench-2,2026-12-23,b93b864,RTL bench (revision 2),,,,,,,,"revision 2 bench (eco/tb.patch): 12 runs pass in 5.2 s; latency 266; 75.002 Msym/s; coverage 100/100 %; mutants 30/30 and 19/20; six wrong RTL copies all caught"
spares-1,2026-12-23,3a00581,make signoff (base only),0.354,0.00,0.053,0,1,420230,44531,"32 spare clusters (580 cells); FAIL rsse on drc (one npc.2 between two sova cells), faults (hold buffer count in the fault's message) and record; flight ECO first stopped at -0.339 ns at ss after its slew round, passed with a sizing round (245 of 1,316); ECO sign-off stopped"
spares-2,2026-12-24,2c20d65,make signoff (clean build with spares),0.606,0.00,0.070,0,0,424501,43533,"PASS rsse (31 passed) and PASS rsse_eco (30 passed, 228 of 1,286 cells); 33 spare clusters, 598 cells, 5,031 um2; utilization 55.5%, 54.8% without spares; flight setup ss +0.576, hold ff +0.050; clk insertion at ss 3.641 to 3.887 ns (pending)"
r2-standin,2026-12-24,8e1a2bc,scratch route on the base without spares,,,,,0,,,"D pins of llr_data[1]/[2] and [8]/[9] swapped and routed on met1 to met3: 46,501 nets identical line by line, met4, via3, met5 and fill unchanged; one antenna net left uncured in the stand-in"
signoff-r2,2026-12-24,49b6765,sign-off rsse_r2 --record (whole),0.617,0.00,0.070,0,0,424501,,"SIGNOFF PASS rsse_r2: 30 passed; frozen 0 changes on base layers, clock tree, ports, pins, outline, met4, via3, met5; 28 spares, 58 nets rerouted"
signoff-eco-r2,2026-12-24,49b6765,sign-off rsse_eco_r2 --record (whole),0.576,0.00,0.049,0,0,425130,,"SIGNOFF PASS rsse_eco_r2: 30 passed; frozen 0 changes; worst slew 0.949 ns of 1.0 ns"
signoff-four-1,2026-12-24,1d5aea8,make signoff (four databases side by side),0.576,0.00,0.049,0,0,,,"PASS rsse, rsse_r2, rsse_eco_r2; FAIL rsse_eco: routing check ended with exit -9, an 8 GB router process killed for memory with four sign-offs of four jobs side by side; make signoff now runs two at a time; project checks and hand-off views of all four passed but for the pending clk insertion at ss"
release-2.0,2026-12-24,ffee985,make signoff (clean checkout; four databases),0.576,0.00,0.049,0,0,424501,43533,"PASS rsse (31), rsse_eco (30), rsse_r2 (30), rsse_eco_r2 (30), lock not applicable outside the checkouts; reset and scan checks pass on all four; hand-off views of all four read back; make exits 2 only for the clk insertion at ss (3.641 to 3.899 ns against 3.333); 47 min"
release-2.0-rsse,2026-12-24,ffee985,sign-off rsse --release (whole),0.606,0.00,0.070,0,0,424501,43533,"SIGNOFF PASS rsse: 32 passed, release true; faults 9 of 9 caught in 156 s"
release-2.0-rsse-eco,2026-12-24,ffee985,sign-off rsse_eco --release (whole),0.576,0.00,0.050,0,0,425130,,"SIGNOFF PASS rsse_eco: 31 passed, release true; 228 of 1,286 ECO cells; frozen 0 changes"
release-2.0-rsse-r2,2026-12-24,ffee985,sign-off rsse_r2 --release (whole),0.617,0.00,0.070,0,0,424501,,"SIGNOFF PASS rsse_r2: 31 passed, release true; frozen base layers, clock tree, ports, pins, outline, met4, via3, met5: 0 changes"
release-2.0-rsse-eco-r2,2026-12-24,ffee985,sign-off rsse_eco_r2 --release (whole),0.576,0.00,0.049,0,0,425130,,"SIGNOFF PASS rsse_eco_r2: 31 passed, release true; frozen 0 changes as for rsse_r2"
stop-1,2026-12-24,28e33eb,RTL bench,,,,,,,,"stop run fails on the RTL of both revisions (stop_0 pair 228: I -31 Q 17 expected, I -21 Q 31 got); the last pair after a stop within 126 - p empty cycles is I +1 Q +31; model of the present stop matches RTL and both revision-1 netlists bit for bit; proposed one-flop change in rsse_trellis passes all 12 runs of both revisions on scratch copies"
stop-2,2026-12-24,51bfa67,RTL bench,,,,,,,,"window-end order kept through a stop (b5836f5); bench and bench-r2 pass with 17 and 19 stop and restart cases bit for bit, coverage 100% lines and branches, mutants 30 of 30 and 19 of 20 (r1), 30 of 30 and 20 of 20 (r2); restart rule R - T >= 127 - p - d checked at and one cycle below the least distance at three positions; stop run passes at gate level on the rebuilt revision-1 netlists; the reverted RTL fails stop_0 pair 228"
handoff-1,2026-12-24,a6934df,hand-off views read back against sign-off,,,,,,,,"SPEF now from the open extractor, equal to sign-off's; every interface of all four sets within the reference separation plus 1 ps of sign-off (base 0.7, 2.6, 3.4 ps at ss, tt, ff); AHB input setup at ss had read 119 to 145 ps low"
mutants-1,2026-12-24,fb8e49f,RTL bench (mutant draws),,,,,,,,"rsse and rsse_r2, default seed, --seed 2, --seed 3: 30/19, 30/18, 28/19 of 30/20 after, 30/19, 28/16, 27/18 before; 12 survivors: 6 killed by case sparse_ends and tests apply_start, apply_gap, late_wdata, scan_hold; 5 that no port shows equal in every lockstep run; snapshot_load open"
mutants-2,2026-12-24,f7629e2,RTL bench (mutant draws),,,,,,,,"--seed 3 on rsse and rsse_r2: 29 of 30 and 19 of 20 on both (28 and 19 before); snapshot_load mutant caught by copy_window against the copy window now on the interface page (3 hclk + 2 clk to 9 hclk + 8 clk before the end of the address phase); least age within 2 ns of its bound at 8 of 11 clk periods, greatest not reached; make bench and bench-r2 pass on 301839f"
rebuild-2.1,2026-12-24,e8f09f8,make signoff (four databases from the stop fix),0.319,0.00,0.019,0,0,427839,36811,"54 min; revision-2 patch queries made robust to repair's buffers; sign-offs failed ir (stale feed points), rebuilt, faults (stale hold-buffer count), record (185 ECO cells against 228); clk insertion at ss 3.885 to 4.201 ns"
v21-rsse,2026-12-24,45b3089,sign-off rsse (every check but drc),0.753,0.00,0.019,0,,427839,36811,"SIGNOFF PARTIAL: 30 passed, faults 6 of 6, figures recorded"
v21-rsse-eco,2026-12-24,45b3089,sign-off rsse_eco (every check but drc),0.319,0.00,0.034,0,,428305,36811,"SIGNOFF PARTIAL: 29 passed; 185 ECO cells (92 added, 81 resized, 12 moved) of 1,290"
v21-rsse-r2,2026-12-24,45b3089,sign-off rsse_r2 (every check but drc),0.749,0.00,0.019,0,,427839,37127,"SIGNOFF PARTIAL: 29 passed; frozen 0 changes; 29 spares, 56 nets changed"
v21-rsse-eco-r2,2026-12-24,45b3089,sign-off rsse_eco_r2 (every check but drc),0.312,0.00,0.034,0,,428305,37127,"SIGNOFF PARTIAL: 29 passed; frozen 0 changes"
decks-0,2026-12-24,3d7841e,sign-off drc with density and Magic (release-2.0 base),,,,,0,,,"KLayout deck 0 markers (9 min), density 0 (1 min); Magic stopped at the 180-minute time-out"
handoff-2,2026-12-24,dcded30,make handoff (rebuilt databases),,,,,,,,"all four sets: every check passed; every interface within the reference separation plus 1 ps of sign-off (at most 7.0 ps against 7.8 to 8.0 ps at tt and ff)"
ci-2.1,2026-12-24,b146308,CI on a clean clone,,,,,,,,"6 passed, 0 failed"
mutants-3,2026-12-24,fedc38a,RTL bench (mutant draws on the stop fix),,,,,,,,"--seed 2 and --seed 3 on rsse and rsse_r2 with the fixed RTL: survivors 98 and 106 (seed 2), 6, 10 and 107 or 108 (seed 3), the same mutants as in mutants-1, all answered there or in mutants-2; default draw: d_valid (109) alone"
signoff-four-2,2026-12-24,02a0cfe,four sign-offs without drc side by side at -j 3,,,,,,,,"memory reached 48 GB (47 GB machine) in 6 minutes; the routing check of rsse_eco was killed (openroad exited with -9); stopped by hand"
gds-blk,2026-12-24,73cea55,GDS merge of the base,,,,,,,,"placement blockages left out of the GDS: the old merge fails the new layer check (12 shapes on 14/0); the new GDS equals the old one without them"
clean-2.1,2026-12-24,ed477b0,make gds eco r2 eco-r2 from a clean clone,,,,,,,,"16 min at THREADS=8; the four DEFs and the synthesis netlist byte for byte those of rebuild-2.1; GDS merge with the new layer check passes on all four"
decks-1,2026-12-24,45b3089,sign-off drc with density and Magic (four rebuilt databases),,,,,0,,,"PASS on all four, 3 of 3 items; KLayout deck and density 0 markers; Magic finished in 174 to 189 min, 0 markers; configurations then set to patience 5"
release-2.1,2026-12-24,19cf577,make signoff THREADS=8 SIGNOFF_FLAGS=--release from a clean clone,0.753,,0.019,,0,,36811,"3 h 28 min, memory peak 43.5 GB; rsse_eco, rsse_r2, rsse_eco_r2 SIGNOFF PASS with the release bars; rsse SIGNOFF FAIL on faults: handoff_missing_view's clean run found no base views, which make signoff built after the sign-offs; Magic 150 to 169 min, 0 markers; clk insertion at ss missed as listed"
release-2.1-rsse,2026-12-24,19cf577,signoff run signoff/rsse.toml --release (second clone; build copied from release-2.1 with the base hand-off views made by make),,,,,,,,"no verdict: ended with its session while Magic ran (started 15:12, Magic from 15:16); replaced by release-2.1b"
release-2.1b,2026-12-24,02cc6b6,make signoff THREADS=8 SIGNOFF_FLAGS=--release from a clean clone (release 2.1),0.753,,0.019,,0,,36811,"3 h 46 min, memory peak 37.3 GB; SIGNOFF PASS with the release bars on rsse (32 passed, faults 9 of 9), rsse_eco, rsse_r2, rsse_eco_r2 (31 passed); Magic 166 to 177 min, 0 markers; DEFs and netlist byte for byte those of rebuild-2.1; make exits 2 for the clk insertion at ss alone"
grade-reading,2026-12-25,02cc6b6,routed release 2.1 base timed at 85 MHz (slack split),-0.816,,,,,,36811,"trellis -0.670 (path metric ripple adder), scan_in -0.816, scan_out -0.686; memory read capture +3.000 (typical-only view)"
bench-f85,2026-12-25,126153d,sign-off lock design bench of rsse_f85 (RTL bench at 11.764 ns),,,,,,,,"16 of 16 bench items pass; 85.005 Msym/s, 266 cycles"
grade-1,2026-12-25,10d0cf0,routed base synthesized for 85 MHz with chain ends at their pins,-0.200,-1.129,0.024,0,0,424814,46302,"85 MHz: only 6 scan_in endpoints miss, trellis +0.177; 75 MHz +1.369; clk insertion ss 3.300 to 3.568; synthesis 351,605 um2 (+2.4%), die 2,308,563 um2; kept"
grade-2,2026-12-25,90a6447,grade-1 with chain heads without a reset,-0.983,-6.703,0.047,0,0,,,"tree of 13 levels, insertion 4.476 to 4.765; hold repair made the scan_in buffer a dlygate4sd3_1; 75 MHz +0.586"
grade-3,2026-12-25,3f25344,grade-2 with clock gates at their registers' middle,-0.256,-1.584,0.030,0,0,,,"insertion 4.566 to 4.853, hypothesis branches 9 levels and padding chains up to 14; 75 MHz +1.313"
base-slew-40,2026-12-25,7500820,grade-1 with the base slew repair margin at 40% (scratch checkout),-0.395,-2.371,0.022,0,0,434641,,"flight ECO 164 of 1,403 cells (+0.946 flight setup); insertion 4.178 to 4.510, skew 0.332; worst slew 1.158 ns; not kept"
plumb-0,2026-12-24,343a34c,make -n signoff (by mistake) on the plumb-1 build,,,,,,,,"the recipe names $(MAKE), so -n ran it: the sign-offs started, Magic among them, and were ended after about 30 minutes with no verdict; make signoff now calls the hand-off make through a variable"
plumb-1,2026-12-24,fa2682f,"make gds eco r2 THREADS=4 (built at 343a34c; r2 with the revision-2 scripts of e9d6004), sign-off --only timing, targets and hand-off read-back at 75 MHz",1.321,,0.008,,,,39515,"rsse, rsse_eco, rsse_r2 timing: electrical fails port_buffers (scan_in[7]); clk at ss 4.168 to 4.560 ns, skew 0.392 ns: missed; hand-off base, r2, eco every check passed; revision 2 failed to build with the scripts of 343a34c"
plumb-1-f85,2026-12-24,fa2682f,"same build at the 85 MHz grade: sign-off --only timing of rsse_f85 and rsse_r2_f85, targets and hand-off read-back",-0.248,,0.008,,,,39515,"slack at ss misses on scan_in (-0.146) and scan_out (-0.248) alone; clk bounds 0.294 and 2.941 ns: missed at ss; hand-off base and r2 every check passed at the grade; ss timing model from the grade SDC byte for byte the 75 MHz one"
base-slew-20,2026-12-25,7500820,grade-1 with the base slew repair margin at 20% (scratch checkout),-1.108,,0.031,0,0,434359,,"75 MHz +0.461; worst slew 1.005 ns; flight ECO 176 of 1,382; not kept"
base-slew-30,2026-12-25,7500820,grade-1 with the base slew repair margin at 30% (scratch checkout),-1.184,,0.047,0,0,436464,,"75 MHz +0.385; worst slew 1.038 ns; flight ECO 181 of 1,392; not kept"
rebuild-3.0-base,2026-12-25,8915bd4,make gds eco r2 eco-r2 THREADS=8 from an empty build (flow back at 2.1's),,,,,,,36811,"the four DEFs and the netlist byte for byte those of release-2.1b (98787a41, 62be2458, f7a6c782, 5c80153b, 6377a450)"
grade-f85-21,2026-12-25,3cb18a2,signoff run signoff/rsse_f85.toml --record (release 2.1's base at 85 MHz),-0.816,,0.019,,0,427839,36811,"SIGNOFF OPEN: 29 passed, open slack (setup 195 endpoints, scan_out 6 endpoints -0.686); IR 0.434% at 123.56 mW; 79.49 MHz at most"
grade-r2-f85-21,2026-12-25,3cb18a2,signoff run signoff/rsse_r2_f85.toml --record (revision 2 of 2.1 at 85 MHz),-0.820,,0.019,,0,427839,37127,"SIGNOFF OPEN: 29 passed, open slack; IR 0.434% at 123.58 mW"
handoff-3,2026-12-25,3cb18a2,make handoff-base handoff-r2 (release 2.1's databases at both grades),,,,,,,,"every check passed at 75 and 85 MHz on base and revision 2"
grade-1-signoff,2026-12-25,4e6dee8,signoff run rsse.toml and rsse_eco.toml on the base of attempt grade-1,1.369,,0.024,,,424814,46302,"SIGNOFF FAIL on both: Magic npc.2 3 markers (base) and 4 (flight), fault hold_buffer_excess expects 2.1's count, record differs from 2.1; every other check passed"
release-3.0-start,2026-12-25,69e4702,make signoff THREADS=8 SIGNOFF_FLAGS=--release from a clean clone (first start),,,,,,,,"ended by hand in the flow before any sign-off: it passed --release to the grade's configurations, which allow no open item there; replaced by release-3.0"
release-3.0,2026-12-25,c5afc94,make signoff THREADS=8 SIGNOFF_FLAGS=--release from a clean clone (release 3.0; the grade's two runs without --release),0.753,,0.019,,0,,36811,"3 h 47 min, memory peak 39.8 GB; SIGNOFF PASS with the release bars on rsse (32 passed, faults 9 of 9), rsse_eco, rsse_r2, rsse_eco_r2 (31 passed), Magic 167 to 178 min, no error; SIGNOFF OPEN on rsse_f85 and rsse_r2_f85 (30 passed, open slack: -0.816 and -0.820 at ss); DEFs and netlist byte for byte those of release-2.1b; make exits 2 for the clk insertion at ss at both grades"
split-3.0,2026-12-25,c5afc94,slack split at ss of the six databases and grades of release-3.0 with their sign-off parasitics,-0.820,,,,,,,"register to register +0.899/+0.535/+0.897/+0.551 at 75 MHz (base/flight/r2/flight r2), -0.670/-0.672 at 85 MHz; ports scan_in +0.753/+0.319/+0.749/+0.312 at 75 MHz, -0.816/-0.820 at 85 MHz"
base-3.1-a,2026-12-25,9db4dea,make gds eco THREADS=8 (tree of 9db4dea with the balanced synthesis of acf4cb3: hypothesis gates regrouped by reloading lane; and2_0 kept out),0.349,,0.054,0,,357311,40547,"85 MHz setup at ss by sign-off's slack (+1.918 at 75 MHz); die 2,317,127 um2 over the 2,310,000 bound; clk tree 12 levels, builder's estimate 3.434 to 3.609 ns; flight ECO 165 of 1,389; revision 2 stopped: no CTRL word select"
base-3.1-b,2026-12-25,9db4dea,make gds eco THREADS=8 (synthesis for area beside the clock),,,,0,,352572,39620,"die 2,301,931 um2; clk tree 13 levels, estimate 3.554 to 3.784 ns, the staged tap copy's branch 12 stages (staged_shift at x = 1,211 to 1,217 um); flight ECO stopped with 4 pins over 1.0 ns"
base-3.1-c,2026-12-25,9db4dea,make gds THREADS=8 (tap set fenced in the whole west region),,,,,,352572,39620,"global placement stopped, GPL-0301: a fence with cells is closed to all others, 103.7% outside"
base-3.1-d,2026-12-25,9db4dea,make gds THREADS=8 (tap set fenced in a band of 15 rows),,,,,,352572,39620,"the scan swap dropped the fenced flops from the fence; clk tree 12 levels, estimate 4.147 to 4.392 ns; GDS stopped on the fence shape on layer 14/0"
base-3.1,2026-12-25,d252a21,make gds eco r2 eco-r2 THREADS=8 and readings with sign-off's slack electrical clocks at both grades,0.235,,0.048,0,,352572,39620,"adopted; 85 MHz +0.235 ns, 75 MHz +1.804 ns at ss; hold at ff +0.048 (60 ps: +0.028, exchange +0.217); clk insertion 3.621 to 3.865 ns at ss, skew 0.243; 11 levels; flight ECO 117 of 1,369; ECO forecast 60; hold buffers 7; no npc notch (scratch reading); scan_reach 8 of 8; scan_en to hclk -5.631/-7.200 ns"
base-3.1-record,2026-12-25,bd95f58,signoff run --record of all six configurations (bench size placement routing power ir slack sdc constrained exceptions frozen rebuilt; frozen and goals again for rsse_eco),1.804,,0.048,,,425454,39614,"runs/signoff.csv written for the base-3.1 layouts; the revision-2 runs first failed bench size power ir for want of the patched copy and its synthesis (make r2-source r2-synth), then passed them"
release-3.1,2026-12-25,45c7763,make signoff THREADS=8 SIGNOFF_FLAGS=--release from a clean clone (release 3.1),0.235,,0.028,,0,425454,39614,"4 h 45 min, available memory down to 5.9 GB; SIGNOFF PASS with the release bars on all six: rsse 32 passed (faults 9 of 9), rsse_eco rsse_r2 rsse_eco_r2 rsse_f85 rsse_r2_f85 31 passed; Magic about 220 min on each GDS, no error; DEFs byte for byte those of base-3.1; make exits 2 for the clk insertion at ss at both grades only"
split-3.1,2026-12-25,45c7763,slack split at ss of the six databases and grades of release-3.1 with their sign-off parasitics,0.234,,,,,,,"register to register +1.804/+0.676/+1.803/+0.675 at 75 MHz (base/flight/r2/flight r2), +0.235/+0.234 at 85 MHz; worst port haddr +3.535/+3.529/+2.767/+2.764; scan ports untimed in the functional mode"
repair-tests,2026-12-25,5e8bd38,bench tests apply_enable and reset_copy and make probes on the RTL before and after the crossing repairs,,,,,,,,"before: apply_enable fails (a sample taken at edge 713, 8 before the stated first sample), probe runs fail on reset_copy (16 copy changes while the hclk side was busy) and reset_clk (44, and 4 take-overs 5.5 to 12.6 ns after a change); after: all pass; four RTL copies with a repair taken back each fail their probe run"
mutants-3,2026-12-25,5e8bd38,signoff run --only design bench coverage mutants on the mended RTL,,,,,,,,"coverage 3 of 3, mutants 2 of 2 items passed; survivor snapshot_request never reset, answered by make probes"
base-3.2,2026-12-25,49043be,make gds eco r2 eco-r2 THREADS=8 of the mended RTL,1.879,,0.046,,,,39330,"die 1,914.98 x 1,204.96 um (2,307,473 um2); clk tree 12 levels, 3.540 to 3.853 ns at ss, skew 0.314 (three unused spare flops early; functional sinks 0.271); flight ECO 103 of 1,377; hold buffers 4; revision 2 first failed (no clk spare flop within 150 um of the copy mux, then a diode on a renamed net) and was mended in its script; release 3.1's commit built here gave 39,620 cells against 39,614"
base-3.2-record,2026-12-25,49043be,signoff run --record of all six configurations (bench size placement routing power ir slack sdc constrained exceptions frozen rebuilt; goals for rsse_eco),1.879,,0.046,,,428676,39330,"runs/signoff.csv written; setup at ss +1.879/+1.865/+1.878/+1.864 at 75 MHz (base/flight/r2/flight r2), +0.310/+0.309 at 85 MHz; hold at ff +0.046, flight +0.026 with 60 ps"
release-3.2,2026-12-26,49043be,make signoff THREADS=8 SIGNOFF_FLAGS=--release from a clean clone (release 3.2),0.310,,0.026,,,428676,39330,"SIGNOFF PASS with the release bars for rsse_f85 and rsse_r2_f85 (31 passed each); rsse (31 passed, faults 9 of 9), rsse_eco, rsse_r2 and rsse_eco_r2 (30 passed each) SIGNOFF FAIL on drc alone, where Magic had not finished after 300 minutes on any GDS (KLayout and density decks: no marker); stopped at 06:16 before its project checks; DEFs and netlist byte for byte those of base-3.2; available memory down to 6.8 GB"
magic-flat-3.2,2026-12-26,42c28fb,Magic's full rules on release 3.2's flat base GDS with no time-out and clips of it (read only),,,,,,,,"99.4% of a profile in calmaElementBoundary (label walk per pin shape); clips of 150 and 300 um read in 27 and 282 s; the whole GDS read to its end after 5 h 20 min (07:25 to 12:45), the rules not started at 12:48; runs/magic-3.3.rst"
detach,2026-12-26,42c28fb,clock tree stage with spare flops off the clock nets while the tree is built,-0.752,-22.684,,,,,,"another tree: 4.408 to 5.249 ns at placement against 3.126 to 3.742; stopped at the tree"
merge,2026-12-26,42c28fb,make gds eco r2 eco-r2 with leaves of spare flops alone merged into a leaf with a register within 100 um,0.399,,0.053,,,,,"85 MHz setup at ss (--only slack); clk skew at ss 0.335 ns: spare_x00y04_flop_0 moved to 3.476 ns"
pair,2026-12-26,42c28fb,merge and the two flops of each cluster on one leaf (nine leaves removed),0.311,,0.057,,,,,"85 MHz setup at ss; clk skew 0.413 ns (reloading flops at 3.397 ns); revision 2 found a spare repeater unreachable and needed a second round"
base-3.3,2026-12-26,63ebac2,make gds eco r2 eco-r2 THREADS=8 with the clock balance stage after fill,1.879,,0.054,,0,428679,39330,"routed DEF before fill byte for byte that of base-3.2; clkbuf_leaf_123_clk made a clkdlybuf4s15_1; clk skew at ss 0.278 ns (was 0.314), insertion 3.576 to 3.853; flight ECO 102 of 1,377; revision 2 used 29 and 28 spares"
magic-tiles-first,2026-12-26,63ebac2,make magic-tiles on the four GDS,,,,,,,,"failed: every tile stopped early (relative paths in the tile folder); mended in fc2cd75"
ci-3.3,2026-12-26,fc2cd75,.ci/run on a clean clone with an empty HOME,,,,,,,,"7 passed, 0 failed"
signoff-3.3,2026-12-26,fc2cd75,six sign-offs (85 MHz with --release; 75 MHz --record --only every check but drc; drc alone until its decks reported) and the project's checks on the base-3.3 build,0.310,,0.034,,0,428679,39330,"SIGNOFF PASS rsse_f85 and rsse_r2_f85 (31 passed each); rsse 30 passed, rsse_eco, rsse_r2, rsse_eco_r2 29 each, not run: drc; KLayout and density decks no marker on four GDS; Magic tiles no marker; reset, scan, reach, hand-off read-back pass; clk insertion at ss missed (3.576 to 3.853); skew 0.278/0.279 ns"
magic-tiles-gap,2026-12-26,ce3fc88,scripts/magic_tiles.py on the base's GDS with a met1 gap of 0.10 um planted across a tile edge,,,,,,,,"failed as it must: 2 markers (met1.2), one in each of the two tiles"
rebuild-3.3,2026-12-26,471f96b,make gds eco r2 eco-r2 THREADS=8 from a clean clone with an empty build folder and HOME,,,,,,,,"netlist and the four final DEFs byte for byte those of base-3.3; GDS equal but for the 380 time stamp records of each; 17 minutes"
magic-clip-huge,2026-12-26,f4f23cf,Magic's GDS read of a 200 um clip of the flat base GDS with and without huge pages for the allocator,,,,,,,,"62.8 and 63.6 s without, 51.5 and 55.2 s with GLIBC_TUNABLES=glibc.malloc.hugetlb=1; four copies side by side with it 56 to 68 s; make signoff now sets it"
ci-release-3.3,2026-12-26,86b4afb,.ci/run on a clean clone with an empty HOME,,,,,,,,"7 passed, 0 failed, 9 minutes"
release-3.3,2026-12-26,86b4afb,make signoff THREADS=8 SIGNOFF_FLAGS=--release from an empty build folder,0.310,,0.034,,0,428679,39330,"SIGNOFF PASS for all six (rsse 32 passed with faults 9 of 9; rsse_eco, rsse_r2, rsse_eco_r2, rsse_f85, rsse_r2_f85 31 each); Magic's full rules no error on four GDS in 242 to 256 min side by side; project checks pass but clk insertion at ss (3.576 to 3.853 ns); runs/release-3.3.rst"
ci-release-3.3b,2026-12-27,c8981c4,.ci/run on a clean clone with an empty HOME,,,,,,,,"7 passed, 0 failed, 9 minutes"
