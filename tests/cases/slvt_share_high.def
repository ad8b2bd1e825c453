VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN l2pc_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 105840 192240 ) ;
COMPONENTS 12 ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 1080 88560 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_L + FIXED ( 1080 88830 ) FS ;
    - FILLER_0 FILLERxp5_ASAP7_75t_L + PLACED ( 2160 88560 ) N ;
    - u_pipe.s1_valid$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 28836 90450 ) FS ;
    - u_pipe.s2_valid$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 28296 89640 ) N ;
    - u_pipe._1042_ NAND2xp5_ASAP7_75t_SL + PLACED ( 30240 90450 ) FS ;
    - u_pipe._1043_ AO21x1_ASAP7_75t_SL + PLACED ( 30780 90450 ) FS ;
    - u_pipe._1044_ INVx1_ASAP7_75t_L + PLACED ( 31320 90450 ) FS ;
    - u_pipe._1045_ OA211x2_ASAP7_75t_SL + PLACED ( 31860 89640 ) N ;
    - u_pipe._1046_ BUFx2_ASAP7_75t_L + PLACED ( 32400 89640 ) N ;
    - hold_0 BUFx2_ASAP7_75t_SL + PLACED ( 32940 89640 ) N ;
    - scan_out_buffer_0 BUFx4_ASAP7_75t_L + PLACED ( 27756 189810 ) N ;
END COMPONENTS
END DESIGN
