VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tmo_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 120000 ) ;
ROW ROW_0 asap7sc7p5t 30000 10000 N DO 555 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 30000 50000 N DO 555 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 100000 N DO 1111 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - u_banks.gen_bank\[0\].u_sram.u_macro fakeram7_256x34 + FIXED ( 0 0 ) FN ;
    - u_banks.gen_bank\[1\].u_sram.u_macro fakeram7_256x34 + FIXED ( 0 42120 ) FN ;
    - u_banks.gen_bank\[2\].u_sram.u_macro fakeram7_256x34 + FIXED ( 21000 0 ) N ;
    - u_banks.gen_bank\[3\].u_sram.u_macro fakeram7_256x34 + FIXED ( 21000 42120 ) N ;
    - first_q SDFHx1_ASAP7_75t_SL + PLACED ( 40000 10000 ) N ;
    - fast_inv INVx1_ASAP7_75t_SL + PLACED ( 41000 10000 ) N ;
    - tap TAPCELL_ASAP7_75t_R + FIXED ( 50000 10000 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 60000 3000 ) N ;
END PINS
NETS 0 ;
END NETS
END DESIGN
