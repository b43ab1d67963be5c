VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vsb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 43200 10800 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 800 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 800 BY 1 STEP 54 0 ;
COMPONENTS 15 ;
    - u_bank0.u_way0.u_line_lo.u_macro fakeram7_64x256 + FIXED ( 8000 0 ) N ;
    - TAP_TAPCELL_ROW_0_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 0 ) N ;
    - TAP_TAPCELL_ROW_1_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 270 ) FS ;
    - FILLER_0_0 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 108 0 ) N ;
    - FILLER_1_0 DECAPx2_ASAP7_75t_R + SOURCE DIST + PLACED ( 108 270 ) FS ;
    - u_load.e4_valid DFFHQNx1_ASAP7_75t_R + PLACED ( 540 0 ) N ;
    - u_load.e4_slot DFFHQNx1_ASAP7_75t_R + PLACED ( 1620 0 ) N ;
    - u_load._0001_ NAND2xp5_ASAP7_75t_R + PLACED ( 2700 0 ) N ;
    - u_load._0002_ INVx1_ASAP7_75t_R + PLACED ( 2916 0 ) N ;
    - u_load._0003_ AND2x2_ASAP7_75t_L + PLACED ( 3240 0 ) N ;
    - u_load._0004_ OR2x2_ASAP7_75t_L + PLACED ( 540 270 ) FS ;
    - u_load._0005_ BUFx2_ASAP7_75t_L
      + PLACED ( 864 270 ) FS ;
    - u_bank0._0006_ OR2x6_ASAP7_75t_SL + PLACED ( 1188 270 ) FS ;
    - u_bank0._0007_ AO221x1_ASAP7_75t_SL + PLACED ( 1620 270 ) FS ;
    - u_bank0._0008_ INVx5_ASAP7_75t_SL + PLACED ( 2052 270 ) FS ;
END COMPONENTS
END DESIGN
