VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gce_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 148500 74250 ) ;
ROW ROW_0 asap7sc7p5t 0 1080 N DO 2750 BY 271 STEP 54 270 ;
COMPONENTS 5 ;
    - u_chunk.u_macro fakeregfile_128x64 + FIXED ( 62000 40650 ) FN ;
    - u_residual.g_macro\[0\].u_sram.u_macro fakeram_256x64 + FIXED ( 0 32208 ) FN ;
    - u_residual.g_macro\[1\].u_sram.u_macro fakeram_256x64 + FIXED ( 39000 32208 ) N ;
    - u_residual.g_macro\[2\].u_sram.u_macro fakeram_256x64 + FIXED ( 91000 32208 ) FN ;
    - u_residual.g_macro\[3\].u_sram.u_macro fakeram_256x64 + FIXED ( 131780 32208 ) N ;
END COMPONENTS
END DESIGN
