# Placed bank that breaks the floorplan and scan targets
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tsb_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 117504 85050 ) ;
COMPONENTS 3 ;
    - u_macro0 fakeram7_64x28 + FIXED ( 0 0 ) N ;
    - u_macro1 fakeram7_64x28 + FIXED ( 102874 0 ) FN ;
    - data_q DFFHQNx1_ASAP7_75t_L + PLACED ( 15012 1080 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -48 ) ( 12 0 )
      + FIXED ( 58764 85050 ) N ;
    - wr_valid + NET wr_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
      + FIXED ( 30012 0 ) N ;
END PINS
NETS 2 ;
    - clk ( PIN clk ) ( data_q CLK ) + USE SIGNAL ;
    - wr_valid ( PIN wr_valid ) ( data_q D ) + USE SIGNAL ;
END NETS
END DESIGN
