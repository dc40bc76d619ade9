VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ft_node ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 150000 115290 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 113940 FS DO 2000 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - g_port\[0\].u_input.u_sram_low.u_macro fakeregfile_128x64 + FIXED ( 1080 55080 ) N ;
    - g_port\[0\].u_input.u_sram_high.u_macro fakeregfile_128x64 + FIXED ( 23706 55080 ) N ;
    - u_core_reset_sync.stage SDFHx1_ASAP7_75t_R + PLACED ( 9720 60000 ) N ;
    - u_core_reset_sync.rst_n_out SDFHx1_ASAP7_75t_R + PLACED ( 40000 20000 ) N ;
END COMPONENTS
PINS 5 ;
    - child0_in_flit[0] + NET child0_in_flit[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -40 ) ( 12 40 )
        + PLACED ( 5200 115250 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -40 -12 ) ( 40 12 )
        + PLACED ( 40 70000 ) E ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -40 -12 ) ( 40 12 )
        + PLACED ( 40 10000 ) E ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -40 -12 ) ( 40 12 )
        + PLACED ( 40 10500 ) E ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M7 ( -800 -800 ) ( 800 800 )
        + FIXED ( 4000 800 ) N ;
END PINS
NETS 4 ;
    - child0_in_flit[0] ( PIN child0_in_flit[0] ) + USE SIGNAL
      + ROUTED M8 ( 5200 115250 ) ( 5200 60000 ) ;
    - rst_n ( PIN rst_n ) ( u_core_reset_sync.stage D ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_core_reset_sync.rst_n_out SI ) + USE SIGNAL ;
    - scan_net ( u_core_reset_sync.rst_n_out QN ) ( u_core_reset_sync.stage SI ) ( u_core_reset_sync.stage QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
