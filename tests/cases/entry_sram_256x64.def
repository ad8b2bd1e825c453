VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN l2pc_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 105840 192240 ) ;
COMPONENTS 3 ;
    - u_data.g_macro\[0\].u_sram.u_macro fakeram7_256x32 + FIXED ( 5670 2160 ) N ;
    - u_data.g_macro\[1\].u_sram.u_macro fakeram_256x64 + FIXED ( 18630 2160 ) N ;
    - u_tag.u_sram.u_macro fakeram7_64x256 + FIXED ( 71496 142560 ) N ;
END COMPONENTS
END DESIGN
