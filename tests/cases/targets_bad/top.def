VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN delphos_tmo ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 150000 172000 ) ;
ROW ROW_0 asap7sc7p5t 42000 5000 N DO 1222 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 42000 60000 N DO 1222 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 42000 100000 N DO 1222 BY 1 STEP 54 0 ;
COMPONENTS 13 ;
    - u_lane0 tmo_lane + FIXED ( 0 92000 ) N ;
    - u_lane1 tmo_lane + FIXED ( 0 0 ) N ;
    - u_lane2 tmo_lane + FIXED ( 110000 92000 ) FN ;
    - u_lane3 tmo_lane + FIXED ( 110000 0 ) S ;
    - u_grain.gauss_bank\[0\].u_ram.u_macro fakeram_256x64 + FIXED ( 45000 130000 ) FN ;
    - u_grain.gauss_bank\[1\].u_ram.u_macro fakeram_256x64 + FIXED ( 82000 130000 ) N ;
    - u_histogram.bank\[0\].u_regfile.u_macro fakeregfile_128x64 + FIXED ( 41640 20000 ) N ;
    - u_histogram.bank\[1\].u_regfile.u_macro fakeregfile_128x64 + FIXED ( 50000 20000 ) N ;
    - u_spare fakeregfile_128x64 + FIXED ( 90000 20000 ) S ;
    - first_q SDFHx1_ASAP7_75t_SL + PLACED ( 60000 60000 ) N ;
    - second_q SDFHx1_ASAP7_75t_R + PLACED ( 61000 60000 ) N ;
    - fast_inv INVx1_ASAP7_75t_SL + PLACED ( 62000 60000 ) N ;
    - slow_inv INVx1_ASAP7_75t_R + PLACED ( 63000 60000 ) N ;
END COMPONENTS
PINS 6 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -800 ) ( 800 800 )
        + FIXED ( 75000 86000 ) N ;
    - pix_in_valid + NET pix_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 86000 ) N ;
    - pix_out_valid + NET pix_out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 75000 172000 ) N ;
    - hsel + NET hsel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 87000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 76000 172000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 20000 172000 ) N ;
END PINS
NETS 0 ;
END NETS
END DESIGN
