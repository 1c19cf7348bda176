VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN oduxc_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 12 ;
    - tap_0 TAPCELL_ASAP7_75t_L + FIXED ( 0 0 ) N ;
    - u_buffer.u_bank0_0 fakeregfile_128x64 + FIXED ( 2000 2000 ) N ;
    - cell_0 INVx1_ASAP7_75t_SL + PLACED ( 1000 0 ) N ;
    - cell_1 BUFx2_ASAP7_75t_SL + PLACED ( 1200 0 ) N ;
    - cell_2 NAND2xp5_ASAP7_75t_SL
      + PLACED ( 1400 0 ) N ;
    - cell_3 INVx1_ASAP7_75t_R + PLACED ( 1600 0 ) N ;
    - cell_4 INVx1_ASAP7_75t_R + PLACED ( 1800 0 ) N ;
    - cell_5 BUFx2_ASAP7_75t_R + PLACED ( 2000 0 ) N ;
    - cell_6 SDFHx1_ASAP7_75t_R + PLACED ( 2200 0 ) N ;
    - cell_7 SDFHx1_ASAP7_75t_L + PLACED ( 2400 0 ) N ;
    - cell_8 AND2x2_ASAP7_75t_L + PLACED ( 2600 0 ) N ;
    - cell_9 OR2x2_ASAP7_75t_L + PLACED ( 2800 0 ) N ;
END COMPONENTS
END DESIGN
