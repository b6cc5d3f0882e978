VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 50000 ) ;
COMPONENTS 3 ;
    - u_hi fakeram_256x64 + PLACED ( 2000 2000 ) FN ;
    - u_lo fakeram_256x64 + PLACED ( 36000 2000 ) N ;
    - u_buffer BUFx2_ASAP7_75t_L + PLACED ( 20000 48000 ) N ;
END COMPONENTS
END DESIGN
