VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN views_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 12000 ) ;
PINS 15 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -140 -500 ) ( 140 500 )
        + FIXED ( 4000 500 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -140 -500 ) ( 140 500 )
        + FIXED ( 6000 500 ) N ;
    - data_in[0] + NET data_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -140 ) ( 500 140 )
        + FIXED ( 500 2000 ) N ;
    - data_in[1] + NET data_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -140 ) ( 500 140 )
        + FIXED ( 500 4000 ) N ;
    - data_in[2] + NET data_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -140 ) ( 500 140 )
        + FIXED ( 500 6000 ) N ;
    - data_in[3] + NET data_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -140 ) ( 500 140 )
        + FIXED ( 500 8000 ) N ;
    - data_out[0] + NET data_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -140 ) ( 500 140 )
        + FIXED ( 19500 4000 ) N ;
    - data_out[1] + NET data_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -140 ) ( 500 140 )
        + FIXED ( 19500 6000 ) N ;
    - ready + NET ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -140 ) ( 500 140 )
        + FIXED ( 19500 8000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -140 -500 ) ( 140 500 )
        + FIXED ( 11000 500 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -140 -500 ) ( 140 500 )
        + FIXED ( 12000 500 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -140 -500 ) ( 140 500 )
        + FIXED ( 13000 500 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -140 -500 ) ( 140 500 )
        + FIXED ( 14000 500 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -140 -500 ) ( 140 500 )
        + FIXED ( 15000 500 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -140 -500 ) ( 140 500 )
        + FIXED ( 16000 500 ) N ;
END PINS
END DESIGN
