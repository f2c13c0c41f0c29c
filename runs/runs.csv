run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,note
sizing,2026-12-23,4bbe865,synthesis,,,,,,344782,37178,"TAIL_LEN 10 to 16 synthesized at ss; 10 chosen (37,178 cells); area is logic only"
place-0,2026-12-23,e10dfde,detailed placement,-0.95,,,,,,,"repair_design alone: lane adders of fa_1 cells and weak scan flops miss at ss"
place-1,2026-12-23,e10dfde,detailed placement,-0.20,-1.19,,,,401012,42096,"synthesis with 5% extra late derate and one setup repair pass; target -0.67 ns met"
bench-1,2026-12-23,d4fb123,RTL bench,,,,,,,,"11 runs pass; latency 266; 75.002 Msym/s; coverage 100/100 %; mutants 29/30 and 18/20"
