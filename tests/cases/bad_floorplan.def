# ============================================================================
# bad_floorplan.def : partition fragment that breaks the floorplan targets
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lmon_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21600 16200 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 361 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 361 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_lane0.u_buffer.u_read_sync.first_stage\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 2160 1080 ) FS ;
    - u_check.flit_data\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 8640 1080 ) FS ;
    - u_check.flit_data\[1\] SDFHx1_ASAP7_75t_L + PLACED ( 8640 1350 ) N ;
END COMPONENTS
PINS 9 ;
    - rx_clk_0 + NET rx_clk_0 + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 84 ) + FIXED ( 2028 0 ) N ;
    - rx_data_0[0] + NET rx_data_0[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 84 ) + FIXED ( 2124 16200 ) S ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 84 ) + FIXED ( 10812 16200 ) S ;
    - flit_valid + NET flit_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 84 ) + FIXED ( 12012 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 84 ) + FIXED ( 3012 16200 ) S ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 84 ) + FIXED ( 3108 16200 ) S ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M7 ( -16 0 ) ( 16 84 ) + FIXED ( 3204 16200 ) S ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER M7 ( -272 0 ) ( 272 16200 ) + FIXED ( 18000 0 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT + LAYER M6 ( 0 -144 ) ( 21600 144 ) + FIXED ( 0 8000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + ROUTED M7 544 + SHAPE STRIPE ( 18000 0 ) ( 18000 16200 ) + USE POWER ;
    - VSS ( * VSS ) + ROUTED M6 288 + SHAPE STRIPE ( 0 8000 ) ( 21600 8000 ) + USE GROUND ;
END SPECIALNETS
NETS 8 ;
    - rx_clk_0 ( PIN rx_clk_0 ) ( u_lane0.u_buffer.u_read_sync.first_stage\[0\] CLK ) ;
    - core_clk ( PIN core_clk ) ( u_check.flit_data\[0\] CLK ) ( u_check.flit_data\[1\] CLK ) ;
    - scan_en ( PIN scan_en ) ( u_check.flit_data\[0\] SE ) ( u_check.flit_data\[1\] SE )
      ( u_lane0.u_buffer.u_read_sync.first_stage\[0\] SE ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_check.flit_data\[0\] SI ) ;
    - chain_0 ( u_check.flit_data\[0\] QN ) ( u_check.flit_data\[1\] SI ) ;
    - chain_1 ( u_check.flit_data\[1\] QN ) ( u_lane0.u_buffer.u_read_sync.first_stage\[0\] SI ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_lane0.u_buffer.u_read_sync.first_stage\[0\] QN ) ;
    - flit_valid ( PIN flit_valid ) ;
END NETS
END DESIGN
