VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tmo_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 100000 ) ;
COMPONENTS 9 ;
    - u_bank0 fakeram7_256x34 + FIXED ( 0 0 ) N ;
    - u_bank1 fakeram7_256x34 + FIXED ( 0 42120 ) FN ;
    - u_bank2 fakeram7_256x34 + FIXED ( 28944 0 ) N ;
    - u_bank3 fakeram7_256x34 + FIXED ( 30000 50000 ) N ;
    - first_q SDFHx1_ASAP7_75t_R + PLACED ( 40000 2160 ) N ;
    - second_q SDFHx1_ASAP7_75t_R + PLACED ( 40000 2430 ) FS ;
    - plain_q DFFHQNx1_ASAP7_75t_R + PLACED ( 40000 2700 ) N ;
    - near_bank INVx1_ASAP7_75t_R + PLACED ( 9500 10000 ) N ;
    - tap TAPCELL_ASAP7_75t_R + FIXED ( 50000 0 ) N ;
END COMPONENTS
PINS 6 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -16 -144 ) ( 16 144 )
        + FIXED ( 0 5000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 60000 3000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 60000 3200 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 60000 3400 ) N ;
    - in_y[0] + NET in_y[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 30000 100000 ) N ;
    - out_y[0] + NET out_y[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 -12 ) ( 12 12 )
        + PLACED ( 60000 2000 ) N ;
END PINS
NETS 5 ;
    - clk ( PIN clk ) ( first_q CLK ) ( second_q CLK ) ( plain_q CLK ) + USE CLOCK ;
    - scan_in[0] ( PIN scan_in[0] ) ( first_q SI ) + USE SIGNAL ;
    - link ( first_q QN ) ( near_bank A ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( second_q QN ) + USE SIGNAL ;
    - in_y[0] ( PIN in_y[0] ) ( first_q D ) + USE SIGNAL ;
END NETS
END DESIGN
