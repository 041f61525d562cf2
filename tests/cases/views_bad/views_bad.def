VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN views_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 12000 ) ;
PINS 9 ;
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
END PINS
END DESIGN
