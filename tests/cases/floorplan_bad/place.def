VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kelpfish_lpm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 260000 200000 ) ;
ROW ROW_0 CoreSite 0 83160 N DO 541 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 0 86940 FS DO 541 BY 1 STEP 480 0 ;
COMPONENTS 9 ;
    - g_slice[0].u_slice lpm_slice + FIRM ( 10000 120000 ) N ;
    - g_slice[1].u_slice lpm_slice + FIRM ( 150000 120000 ) FN ;
    - g_slice[2].u_slice lpm_slice + FIRM ( 10000 0 ) FS ;
    - g_slice[3].u_slice lpm_slice + FIRM ( 150000 0 ) N ;
    - ff_a sg13g2_sdfrbpq_1 + PLACED ( 40000 83160 ) N ;
    - ff_sync sg13g2_sdfrbpq_1 + PLACED ( 80000 83160 ) N ;
    - tie_sync sg13g2_tiehi + PLACED ( 90000 83160 ) N ;
    - mask_0 sg13g2_and2_1 + PLACED ( 100000 86940 ) FS ;
    - stray sg13g2_buf_1 + PLACED ( 60000 116220 ) N ;
END COMPONENTS
PINS 7 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -400 ) ( 100 400 ) + PLACED ( 130000 400 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -100 -400 ) ( 100 400 ) + PLACED ( 130000 400 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -400 ) ( 100 400 ) + PLACED ( 131000 400 ) N ;
    - hdr_valid + NET hdr_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -400 ) ( 100 400 ) + PLACED ( 132000 400 ) N ;
    - res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -400 -100 ) ( 400 100 ) + PLACED ( 259600 100000 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER TopMetal1 ( -100 -400 ) ( 100 400 ) + PLACED ( 129000 400 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -400 ) ( 100 400 ) + PLACED ( 128000 400 ) N ;
END PINS
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 110000 120000 ) ( 150000 200000 ) ;
END BLOCKAGES
NETS 8 ;
    - clk ( PIN clk ) ( ff_a CLK ) ( ff_sync CLK ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) ( ff_a RESET_B ) ( ff_sync RESET_B ) + USE SIGNAL ;
    - test_mode ( PIN test_mode ) ( mask_0 B ) + USE SIGNAL ;
    - scan_in[8] ( PIN scan_in[8] ) ( ff_a SCD ) + USE SIGNAL ;
    - ff_a_q ( ff_a Q ) ( ff_sync SCD ) + USE SIGNAL ;
    - sync_one ( tie_sync L_HI ) ( ff_sync D ) + USE SIGNAL ;
    - ff_sync_q ( ff_sync Q ) ( mask_0 A ) + USE SIGNAL ;
    - scan_out[8] ( PIN scan_out[8] ) ( mask_0 X ) + USE SIGNAL ;
END NETS
END DESIGN
