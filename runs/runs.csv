run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
synth-1,lmon_port,synthesis,-157,-12767,,,,3208.9,estimate at synthesis; 18914 cells; worst path cfg_enable to u_tracker copies
synth-1,lmon,synthesis,+5,0,,,,4379.4,estimate at synthesis; 29565 standard cells; partitions as black boxes
place-1,lmon_port,scan stitching,-176,-4585,,,,3781,path delay group (buffer entries to u_tracker) before repair
place-1,lmon_port,detailed placement,+8,0,,,,3775,SS with 5 % OCV and ideal clocks; core_clk +7.6; lanes +499
place-1,lmon,detailed placement,+50,0,,,,41901,partition from its placed timing view; chains walked by rows
place-2,lmon_port,scan stitching,-152,-2320,,,,3781,chains walked by stripes across the long side
place-2,lmon_port,detailed placement,+17,0,,,,3781,core_clk +16.5; lanes +488; path delay +45.2
place-2,lmon,scan stitching,-277,-1088,,,,41606,chain ends load their QN up to the scan_out pins before repair
place-2,lmon,detailed placement,+76,0,,,,41876,core_clk +76.1; reg_clk +3936; lanes +559; path delay +107.9
