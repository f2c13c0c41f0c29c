run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,note
sizing,2026-12-23,4bbe865,synthesis,,,,,,344782,37178,"TAIL_LEN 10 to 16 synthesized at ss; 10 chosen (37,178 cells); area is logic only"
