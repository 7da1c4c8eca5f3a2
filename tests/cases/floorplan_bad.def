VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gce_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 130680 65340 ) ;
ROW ROW_0 asap7sc7p5t 0 1080 N DO 2420 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 1350 FS DO 2420 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - ram0 fakeram_256x64 + FIXED ( 0 23328 ) N ;
    - ram1 fakeram_256x64 + FIXED ( 33838 23328 ) N ;
    - chunk fakeregfile_128x64 + FIXED ( 54558 31728 ) FN ;
    - ram2 fakeram_256x64 + FIXED ( 80036 23328 ) FN ;
    - ram3 fakeram_256x64 + FIXED ( 113960 20000 ) N ;
    - in_halo NAND2x1_ASAP7_75t_L + PLACED ( 17000 30000 ) N ;
    - flop_a SDFHx1_ASAP7_75t_L + PLACED ( 40000 5000 ) N ;
    - flop_b SDFHx1_ASAP7_75t_L + PLACED ( 60000 5000 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 2000 65140 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 1000 200 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 -200 ) ( 12 200 )
        + FIXED ( 3000 200 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M7 288 + SHAPE STRIPE ( 0 10000 ) ( 130680 10000 ) ;
END SPECIALNETS
NETS 4 ;
    - scan_en ( flop_a SE ) ( flop_b SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_a SI ) + USE SIGNAL ;
    - chain_a ( flop_a QN ) ( in_halo A ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( flop_b QN ) + USE SIGNAL ;
END NETS
END DESIGN
