VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vsb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 43200 10800 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 800 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 800 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - u_bank0.u_way0.u_tag.u_macro fakeram7_64x28 + FIXED ( 20000 0 ) N ;
    - TAP_TAPCELL_ROW_0_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 0 ) N ;
    - u_load.e4_valid DFFHQNx1_ASAP7_75t_R + PLACED ( 540 0 ) N ;
    - u_load._0001_ NAND2xp5_ASAP7_75t_R + PLACED ( 2700 0 ) N ;
    - u_load._0002_ INVx1_AS
