VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gce_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 586752 199260 ) ;
COMPONENTS 8 ;
    - u_lane0 gce_lane + FIXED ( 3456 128250 ) N ;
    - u_lane1 gce_lane + FIXED ( 150336 128250 ) N ;
    - u_lane2 gce_lane + FIXED ( 300876 128250 ) N ;
    - u_lane3 gce_lane + FIXED ( 447756 128250 ) N ;
    - u_lane4 gce_lane + FIXED ( 3456 3240 ) FS ;
    - u_lane5 gce_lane + FIXED ( 150336 3240 ) FS ;
    - u_lane6 gce_lane + FIXED ( 297216 3240 ) FS ;
    - u_lane7 gce_lane + FIXED ( 444096 3240 ) FS ;
END COMPONENTS
END DESIGN
