# Reduced slice floorplan with entry SRAM 9 raised 4.32 um out of bank row 1
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN l2pc_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 85104 137160 ) ;
COMPONENTS 26 ;
    - u_data.g_macro\[0\].u_sram.u_macro fakeram7_256x32 + FIXED ( 3088 2160 ) N ;
    - u_data.g_macro\[1\].u_sram.u_macro fakeram7_256x32 + FIXED ( 13456 2160 ) N ;
    - u_data.g_macro\[2\].u_sram.u_macro fakeram7_256x32 + FIXED ( 23824 2160 ) N ;
    - u_data.g_macro\[3\].u_sram.u_macro fakeram7_256x32 + FIXED ( 34192 2160 ) N ;
    - u_data.g_macro\[4\].u_sram.u_macro fakeram7_256x32 + FIXED ( 44560 2160 ) N ;
    - u_data.g_macro\[5\].u_sram.u_macro fakeram7_256x32 + FIXED ( 54928 2160 ) N ;
    - u_data.g_macro\[6\].u_sram.u_macro fakeram7_256x32 + FIXED ( 65296 2160 ) N ;
    - u_data.g_macro\[7\].u_sram.u_macro fakeram7_256x32 + FIXED ( 75664 2160 ) N ;
    - u_data.g_macro\[8\].u_sram.u_macro fakeram7_256x32 + FIXED ( 3088 45360 ) N ;
    - u_data.g_macro\[9\].u_sram.u_macro fakeram7_256x32 + FIXED ( 13456 49680 ) N ;
    - u_data.g_macro\[10\].u_sram.u_macro fakeram7_256x32 + FIXED ( 23824 45360 ) N ;
    - u_data.g_macro\[11\].u_sram.u_macro fakeram7_256x32 + FIXED ( 34192 45360 ) N ;
    - u_data.g_macro\[12\].u_sram.u_macro fakeram7_256x32 + FIXED ( 44560 45360 ) N ;
    - u_data.g_macro\[13\].u_sram.u_macro fakeram7_256x32 + FIXED ( 54928 45360 ) N ;
    - u_data.g_macro\[14\].u_sram.u_macro fakeram7_256x32 + FIXED ( 65296 45360 ) N ;
    - u_data.g_macro\[15\].u_sram.u_macro fakeram7_256x32 + FIXED ( 75664 45360 ) N ;
    - u_tag.u_sram.u_macro fakeram7_64x256 + FIXED ( 50720 88560 ) N ;
    - u_rrip.u_rf.u_macro fakeregfile_64x64 + FIXED ( 3088 107280 ) N ;
    - u_pipe.chain0_q SDFHx1_ASAP7_75t_L + PLACED ( 22032 120690 ) N ;
    - scan_out_buffer_0 BUFx2_ASAP7_75t_L + PLACED ( 22032 121770 ) N ;
    - u_pipe.chain1_q SDFHx1_ASAP7_75t_L + PLACED ( 26352 120690 ) N ;
    - scan_out_buffer_1 BUFx2_ASAP7_75t_L + PLACED ( 26352 121770 ) N ;
    - u_pipe.chain2_q SDFHx1_ASAP7_75t_L + PLACED ( 30672 120690 ) N ;
    - scan_out_buffer_2 BUFx2_ASAP7_75t_L + PLACED ( 30672 121770 ) N ;
    - u_pipe.chain3_q SDFHx1_ASAP7_75t_L + PLACED ( 34992 120690 ) N ;
    - scan_out_buffer_3 BUFx2_ASAP7_75t_L + PLACED ( 34992 121770 ) N ;
END COMPONENTS
PINS 10 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 21708 137118 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 22284 137118 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 22860 137118 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 23436 137118 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 24012 137118 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 24588 137118 ) N ;
    - scan_out[0] + NET scan_out_port_0 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 25164 137118 ) N ;
    - scan_out[1] + NET scan_out_port_1 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 25740 137118 ) N ;
    - scan_out[2] + NET scan_out_port_2 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 26316 137118 ) N ;
    - scan_out[3] + NET scan_out_port_3 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 26892 137118 ) N ;
END PINS
NETS 14 ;
    - core_clk ( PIN core_clk ) ( u_pipe.chain0_q CLK ) ( u_pipe.chain1_q CLK ) ( u_pipe.chain2_q CLK ) ( u_pipe.chain3_q CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( u_pipe.chain0_q SE ) ( u_pipe.chain1_q SE ) ( u_pipe.chain2_q SE ) ( u_pipe.chain3_q SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_pipe.chain0_q SI ) + USE SIGNAL ;
    - u_pipe.chain0_qn ( u_pipe.chain0_q QN ) ( scan_out_buffer_0 A ) + USE SIGNAL ;
    - scan_out_port_0 ( PIN scan_out[0] ) ( scan_out_buffer_0 Y ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_pipe.chain1_q SI ) + USE SIGNAL ;
    - u_pipe.chain1_qn ( u_pipe.chain1_q QN ) ( scan_out_buffer_1 A ) + USE SIGNAL ;
    - scan_out_port_1 ( PIN scan_out[1] ) ( scan_out_buffer_1 Y ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_pipe.chain2_q SI ) + USE SIGNAL ;
    - u_pipe.chain2_qn ( u_pipe.chain2_q QN ) ( scan_out_buffer_2 A ) + USE SIGNAL ;
    - scan_out_port_2 ( PIN scan_out[2] ) ( scan_out_buffer_2 Y ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_pipe.chain3_q SI ) + USE SIGNAL ;
    - u_pipe.chain3_qn ( u_pipe.chain3_q QN ) ( scan_out_buffer_3 A ) + USE SIGNAL ;
    - scan_out_port_3 ( PIN scan_out[3] ) ( scan_out_buffer_3 Y ) + USE SIGNAL ;
END NETS
END DESIGN
