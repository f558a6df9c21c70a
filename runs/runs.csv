run,date,rtl,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,note
synthesis_a20071f,2026-12-23,a20071f,synthesis,,,,,,9115.7,60490,"13772 registers; synthesis estimate meets 1000 ps with 0 ps to spare"
placement_a20071f,2026-12-23,a20071f,detailed placement,22.8,0.0,-6.6,0,not run,10810.4,66211,"south band 12.96 um; ideal clocks; SLVT 3.0%; 8.2% of the die over 100% of routable fill"
placement_a20071f_band27,2026-12-23,a20071f,detailed placement,88.0,0.0,-5.8,0,not run,10760.9,66065,"south band 27.0 um, adopted; ideal clocks; SLVT 3.3%; 6.2% of the die over 100% of routable fill"
