# Top floorplan with axi_arvalid on the west edge
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN l2pc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 468990 ) ( 422064 468990 ) ( 422064 234360 ) ( 703296 234360 ) ( 703296 0 ) ;
COMPONENTS 12 ;
    - u_slice0 l2pc_slice + FIXED ( 32400 2160 ) N ;
    - u_slice1 l2pc_slice + FIXED ( 149904 2160 ) N ;
    - u_slice2 l2pc_slice + FIXED ( 267408 2160 ) N ;
    - u_slice3 l2pc_slice + FIXED ( 384912 2160 ) N ;
    - u_slice4 l2pc_slice + FIXED ( 502416 2160 ) N ;
    - u_slice5 l2pc_slice + FIXED ( 32400 274590 ) FS ;
    - u_slice6 l2pc_slice + FIXED ( 149904 274590 ) FS ;
    - u_slice7 l2pc_slice + FIXED ( 267408 274590 ) FS ;
    - u_scan_tail.chain32_q SDFHx1_ASAP7_75t_L + PLACED ( 200016 234090 ) N ;
    - u_scan_tail.chain33_q SDFHx1_ASAP7_75t_L + PLACED ( 204336 234090 ) N ;
    - u_scan_tail.chain34_q SDFHx1_ASAP7_75t_L + PLACED ( 208656 234090 ) N ;
    - u_scan_tail.chain35_q SDFHx1_ASAP7_75t_L + PLACED ( 212976 234090 ) N ;
END COMPONENTS
PINS 86 ;
    - req_valid[0] + NET req_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -200 -12 ) ( 200 12 )
        + FIXED ( 200 74508 ) N ;
    - rsp_valid[0] + NET rsp_valid[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -200 -12 ) ( 200 12 )
        + FIXED ( 200 127116 ) N ;
    - axi_arvalid + NET axi_arvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -200 -12 ) ( 200 12 )
        + FIXED ( 200 180468 ) N ;
    - axi_rready + NET axi_rready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 468732 234064 ) N ;
    - axi_awvalid + NET axi_awvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -200 -12 ) ( 200 12 )
        + FIXED ( 421768 237372 ) N ;
    - axi_wvalid + NET axi_wvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -200 -16 ) ( 200 16 )
        + FIXED ( 421768 272720 ) N ;
    - axi_bready + NET axi_bready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -200 -12 ) ( 200 12 )
        + FIXED ( 421768 459516 ) N ;
    - reg_ack + NET reg_ack + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -200 ) ( 16 200 )
        + FIXED ( 4176 200 ) N ;
    - cfg_clk + NET cfg_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 3180 200 ) N ;
    - cfg_rst_n + NET cfg_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -200 ) ( 16 200 )
        + FIXED ( 3472 200 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -200 ) ( 16 200 )
        + FIXED ( 611536 200 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 610236 200 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 612780 200 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 615324 200 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 617868 200 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 620364 200 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 622908 200 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 625452 200 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 627996 200 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 630492 200 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 633036 200 ) N ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 635580 200 ) N ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 638124 200 ) N ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 640620 200 ) N ;
    - scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 643164 200 ) N ;
    - scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 645708 200 ) N ;
    - scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 648252 200 ) N ;
    - scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 650748 200 ) N ;
    - scan_in[16] + NET scan_in[16] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 653292 200 ) N ;
    - scan_in[17] + NET scan_in[17] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 655836 200 ) N ;
    - scan_in[18] + NET scan_in[18] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 658380 200 ) N ;
    - scan_in[19] + NET scan_in[19] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 660876 200 ) N ;
    - scan_in[20] + NET scan_in[20] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 663420 200 ) N ;
    - scan_in[21] + NET scan_in[21] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 665964 200 ) N ;
    - scan_in[22] + NET scan_in[22] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 668508 200 ) N ;
    - scan_in[23] + NET scan_in[23] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 671004 200 ) N ;
    - scan_in[24] + NET scan_in[24] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 673548 200 ) N ;
    - scan_in[25] + NET scan_in[25] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 676092 200 ) N ;
    - scan_in[26] + NET scan_in[26] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 678636 200 ) N ;
    - scan_in[27] + NET scan_in[27] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 681132 200 ) N ;
    - scan_in[28] + NET scan_in[28] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 683676 200 ) N ;
    - scan_in[29] + NET scan_in[29] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 686220 200 ) N ;
    - scan_in[30] + NET scan_in[30] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 688764 200 ) N ;
    - scan_in[31] + NET scan_in[31] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 691260 200 ) N ;
    - scan_in[32] + NET scan_in[32] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 693804 200 ) N ;
    - scan_in[33] + NET scan_in[33] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 696348 200 ) N ;
    - scan_in[34] + NET scan_in[34] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 698892 200 ) N ;
    - scan_in[35] + NET scan_in[35] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -200 ) ( 16 200 )
        + FIXED ( 31056 200 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -200 ) ( 16 200 )
        + FIXED ( 614032 200 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -200 ) ( 16 200 )
        + FIXED ( 616592 200 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -200 ) ( 16 200 )
        + FIXED ( 619088 200 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -200 ) ( 16 200 )
        + FIXED ( 621648 200 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -200 ) ( 16 200 )
        + FIXED ( 624208 200 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -200 ) ( 16 200 )
        + FIXED ( 626704 200 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -200 ) ( 16 200 )
        + FIXED ( 629264 200 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -200 ) ( 16 200 )
        + FIXED ( 631760 200 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -200 ) ( 16 200 )
        + FIXED ( 634320 200 ) N ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -200 ) ( 16 200 )
        + FIXED ( 636816 200 ) N ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -200 ) ( 16 200 )
        + FIXED ( 639376 200 ) N ;
    - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -200 ) ( 16 200 )
        + FIXED ( 641936 200 ) N ;
    - scan_out[12] + NET scan_out[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -200 ) ( 16 200 )
        + FIXED ( 644432 200 ) N ;
    - scan_out[13] + NET scan_out[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -200 ) ( 16 200 )
        + FIXED ( 646992 200 ) N ;
    - scan_out[14] + NET scan_out[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -200 ) ( 16 200 )
        + FIXED ( 649488 200 ) N ;
    - scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -200 ) ( 16 200 )
        + FIXED ( 652048 200 ) N ;
    - scan_out[16] + NET scan_out[16] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -200 ) ( 16 200 )
        + FIXED ( 654544 200 ) N ;
    - scan_out[17] + NET scan_out[17] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -200 ) ( 16 200 )
        + FIXED ( 657104 200 ) N ;
    - scan_out[18] + NET scan_out[18] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -200 ) ( 16 200 )
        + FIXED ( 659600 200 ) N ;
    - scan_out[19] + NET scan_out[19] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -200 ) ( 16 200 )
        + FIXED ( 662160 200 ) N ;
    - scan_out[20] + NET scan_out[20] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -200 ) ( 16 200 )
        + FIXED ( 664720 200 ) N ;
    - scan_out[21] + NET scan_out[21] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -200 ) ( 16 200 )
        + FIXED ( 667216 200 ) N ;
    - scan_out[22] + NET scan_out[22] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -200 ) ( 16 200 )
        + FIXED ( 669776 200 ) N ;
    - scan_out[23] + NET scan_out[23] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -200 ) ( 16 200 )
        + FIXED ( 672272 200 ) N ;
    - scan_out[24] + NET scan_out[24] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -200 ) ( 16 200 )
        + FIXED ( 674832 200 ) N ;
    - scan_out[25] + NET scan_out[25] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -200 ) ( 16 200 )
        + FIXED ( 677328 200 ) N ;
    - scan_out[26] + NET scan_out[26] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -200 ) ( 16 200 )
        + FIXED ( 679888 200 ) N ;
    - scan_out[27] + NET scan_out[27] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -200 ) ( 16 200 )
        + FIXED ( 682384 200 ) N ;
    - scan_out[28] + NET scan_out[28] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -200 ) ( 16 200 )
        + FIXED ( 684944 200 ) N ;
    - scan_out[29] + NET scan_out[29] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -200 ) ( 16 200 )
        + FIXED ( 687504 200 ) N ;
    - scan_out[30] + NET scan_out[30] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -200 ) ( 16 200 )
        + FIXED ( 690000 200 ) N ;
    - scan_out[31] + NET scan_out[31] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -200 ) ( 16 200 )
        + FIXED ( 692560 200 ) N ;
    - scan_out[32] + NET scan_out[32] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -200 ) ( 16 200 )
        + FIXED ( 695056 200 ) N ;
    - scan_out[33] + NET scan_out[33] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -200 ) ( 16 200 )
        + FIXED ( 697616 200 ) N ;
    - scan_out[34] + NET scan_out[34] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -200 ) ( 16 200 )
        + FIXED ( 700112 200 ) N ;
    - scan_out[35] + NET scan_out[35] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 31404 200 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 423084 234064 ) N ;
    - core_rst_n + NET core_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -200 -12 ) ( 200 12 )
        + FIXED ( 421768 235356 ) N ;
END PINS
NETS 74 ;
    - core_clk ( PIN core_clk ) ( u_slice0 core_clk ) ( u_slice1 core_clk ) ( u_slice2 core_clk ) ( u_slice3 core_clk ) ( u_slice4 core_clk ) ( u_slice5 core_clk ) ( u_slice6 core_clk ) ( u_slice7 core_clk ) ( u_scan_tail.chain32_q CLK ) ( u_scan_tail.chain33_q CLK ) ( u_scan_tail.chain34_q CLK ) ( u_scan_tail.chain35_q CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( u_slice0 scan_en ) ( u_slice1 scan_en ) ( u_slice2 scan_en ) ( u_slice3 scan_en ) ( u_slice4 scan_en ) ( u_slice5 scan_en ) ( u_slice6 scan_en ) ( u_slice7 scan_en ) ( u_scan_tail.chain32_q SE ) ( u_scan_tail.chain33_q SE ) ( u_scan_tail.chain34_q SE ) ( u_scan_tail.chain35_q SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_slice0 scan_in[0] ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_slice0 scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_slice0 scan_in[1] ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( u_slice0 scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_slice0 scan_in[2] ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( u_slice0 scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_slice0 scan_in[3] ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( u_slice0 scan_out[3] ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( u_slice1 scan_in[0] ) + USE SIGNAL ;
    - scan_out[4] ( PIN scan_out[4] ) ( u_slice1 scan_out[0] ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( u_slice1 scan_in[1] ) + USE SIGNAL ;
    - scan_out[5] ( PIN scan_out[5] ) ( u_slice1 scan_out[1] ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( u_slice1 scan_in[2] ) + USE SIGNAL ;
    - scan_out[6] ( PIN scan_out[6] ) ( u_slice1 scan_out[2] ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( u_slice1 scan_in[3] ) + USE SIGNAL ;
    - scan_out[7] ( PIN scan_out[7] ) ( u_slice1 scan_out[3] ) + USE SIGNAL ;
    - scan_in[8] ( PIN scan_in[8] ) ( u_slice2 scan_in[0] ) + USE SIGNAL ;
    - scan_out[8] ( PIN scan_out[8] ) ( u_slice2 scan_out[0] ) + USE SIGNAL ;
    - scan_in[9] ( PIN scan_in[9] ) ( u_slice2 scan_in[1] ) + USE SIGNAL ;
    - scan_out[9] ( PIN scan_out[9] ) ( u_slice2 scan_out[1] ) + USE SIGNAL ;
    - scan_in[10] ( PIN scan_in[10] ) ( u_slice2 scan_in[2] ) + USE SIGNAL ;
    - scan_out[10] ( PIN scan_out[10] ) ( u_slice2 scan_out[2] ) + USE SIGNAL ;
    - scan_in[11] ( PIN scan_in[11] ) ( u_slice2 scan_in[3] ) + USE SIGNAL ;
    - scan_out[11] ( PIN scan_out[11] ) ( u_slice2 scan_out[3] ) + USE SIGNAL ;
    - scan_in[12] ( PIN scan_in[12] ) ( u_slice3 scan_in[0] ) + USE SIGNAL ;
    - scan_out[12] ( PIN scan_out[12] ) ( u_slice3 scan_out[0] ) + USE SIGNAL ;
    - scan_in[13] ( PIN scan_in[13] ) ( u_slice3 scan_in[1] ) + USE SIGNAL ;
    - scan_out[13] ( PIN scan_out[13] ) ( u_slice3 scan_out[1] ) + USE SIGNAL ;
    - scan_in[14] ( PIN scan_in[14] ) ( u_slice3 scan_in[2] ) + USE SIGNAL ;
    - scan_out[14] ( PIN scan_out[14] ) ( u_slice3 scan_out[2] ) + USE SIGNAL ;
    - scan_in[15] ( PIN scan_in[15] ) ( u_slice3 scan_in[3] ) + USE SIGNAL ;
    - scan_out[15] ( PIN scan_out[15] ) ( u_slice3 scan_out[3] ) + USE SIGNAL ;
    - scan_in[16] ( PIN scan_in[16] ) ( u_slice4 scan_in[0] ) + USE SIGNAL ;
    - scan_out[16] ( PIN scan_out[16] ) ( u_slice4 scan_out[0] ) + USE SIGNAL ;
    - scan_in[17] ( PIN scan_in[17] ) ( u_slice4 scan_in[1] ) + USE SIGNAL ;
    - scan_out[17] ( PIN scan_out[17] ) ( u_slice4 scan_out[1] ) + USE SIGNAL ;
    - scan_in[18] ( PIN scan_in[18] ) ( u_slice4 scan_in[2] ) + USE SIGNAL ;
    - scan_out[18] ( PIN scan_out[18] ) ( u_slice4 scan_out[2] ) + USE SIGNAL ;
    - scan_in[19] ( PIN scan_in[19] ) ( u_slice4 scan_in[3] ) + USE SIGNAL ;
    - scan_out[19] ( PIN scan_out[19] ) ( u_slice4 scan_out[3] ) + USE SIGNAL ;
    - scan_in[20] ( PIN scan_in[20] ) ( u_slice5 scan_in[0] ) + USE SIGNAL ;
    - scan_out[20] ( PIN scan_out[20] ) ( u_slice5 scan_out[0] ) + USE SIGNAL ;
    - scan_in[21] ( PIN scan_in[21] ) ( u_slice5 scan_in[1] ) + USE SIGNAL ;
    - scan_out[21] ( PIN scan_out[21] ) ( u_slice5 scan_out[1] ) + USE SIGNAL ;
    - scan_in[22] ( PIN scan_in[22] ) ( u_slice5 scan_in[2] ) + USE SIGNAL ;
    - scan_out[22] ( PIN scan_out[22] ) ( u_slice5 scan_out[2] ) + USE SIGNAL ;
    - scan_in[23] ( PIN scan_in[23] ) ( u_slice5 scan_in[3] ) + USE SIGNAL ;
    - scan_out[23] ( PIN scan_out[23] ) ( u_slice5 scan_out[3] ) + USE SIGNAL ;
    - scan_in[24] ( PIN scan_in[24] ) ( u_slice6 scan_in[0] ) + USE SIGNAL ;
    - scan_out[24] ( PIN scan_out[24] ) ( u_slice6 scan_out[0] ) + USE SIGNAL ;
    - scan_in[25] ( PIN scan_in[25] ) ( u_slice6 scan_in[1] ) + USE SIGNAL ;
    - scan_out[25] ( PIN scan_out[25] ) ( u_slice6 scan_out[1] ) + USE SIGNAL ;
    - scan_in[26] ( PIN scan_in[26] ) ( u_slice6 scan_in[2] ) + USE SIGNAL ;
    - scan_out[26] ( PIN scan_out[26] ) ( u_slice6 scan_out[2] ) + USE SIGNAL ;
    - scan_in[27] ( PIN scan_in[27] ) ( u_slice6 scan_in[3] ) + USE SIGNAL ;
    - scan_out[27] ( PIN scan_out[27] ) ( u_slice6 scan_out[3] ) + USE SIGNAL ;
    - scan_in[28] ( PIN scan_in[28] ) ( u_slice7 scan_in[0] ) + USE SIGNAL ;
    - scan_out[28] ( PIN scan_out[28] ) ( u_slice7 scan_out[0] ) + USE SIGNAL ;
    - scan_in[29] ( PIN scan_in[29] ) ( u_slice7 scan_in[1] ) + USE SIGNAL ;
    - scan_out[29] ( PIN scan_out[29] ) ( u_slice7 scan_out[1] ) + USE SIGNAL ;
    - scan_in[30] ( PIN scan_in[30] ) ( u_slice7 scan_in[2] ) + USE SIGNAL ;
    - scan_out[30] ( PIN scan_out[30] ) ( u_slice7 scan_out[2] ) + USE SIGNAL ;
    - scan_in[31] ( PIN scan_in[31] ) ( u_slice7 scan_in[3] ) + USE SIGNAL ;
    - scan_out[31] ( PIN scan_out[31] ) ( u_slice7 scan_out[3] ) + USE SIGNAL ;
    - scan_in[32] ( PIN scan_in[32] ) ( u_scan_tail.chain32_q SI ) + USE SIGNAL ;
    - scan_out[32] ( PIN scan_out[32] ) ( u_scan_tail.chain32_q QN ) + USE SIGNAL ;
    - scan_in[33] ( PIN scan_in[33] ) ( u_scan_tail.chain33_q SI ) + USE SIGNAL ;
    - scan_out[33] ( PIN scan_out[33] ) ( u_scan_tail.chain33_q QN ) + USE SIGNAL ;
    - scan_in[34] ( PIN scan_in[34] ) ( u_scan_tail.chain34_q SI ) + USE SIGNAL ;
    - scan_out[34] ( PIN scan_out[34] ) ( u_scan_tail.chain34_q QN ) + USE SIGNAL ;
    - scan_in[35] ( PIN scan_in[35] ) ( u_scan_tail.chain35_q SI ) + USE SIGNAL ;
    - scan_out[35] ( PIN scan_out[35] ) ( u_scan_tail.chain35_q QN ) + USE SIGNAL ;
END NETS
END DESIGN
