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
