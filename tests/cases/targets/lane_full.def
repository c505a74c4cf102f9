VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN brc_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3240 3240 ) ;

ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 20 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 20 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 FS DO 20 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 N DO 20 BY 1 STEP 54 0 ;

COMPONENTS 12 ;
- tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1080 ) FS ;
- tap_1 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1350 ) N ;
- tap_2 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1620 ) FS ;
- tap_3 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1890 ) N ;
- flop DFFHQNx1_ASAP7_75t_L + PLACED ( 1188 1080 ) FS ;
- inverter INVx1_ASAP7_75t_R + PLACED ( 1188 1350 ) N ;
- buffer BUFx2_ASAP7_75t_R + PLACED ( 1350 1350 ) N ;
- fast_inverter INVx2_ASAP7_75t_SL + PLACED ( 1188 1620 ) FS ;
- fill FILLERxp5_ASAP7_75t_R + PLACED ( 1620 1350 ) N ;
- decap DECAPx2_ASAP7_75t_R + PLACED ( 1188 1890 ) N ;
- extra_buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 1512 1890 ) N ;
- extra_buffer_1 BUFx2_ASAP7_75t_R + PLACED ( 1782 1890 ) N ;
END COMPONENTS

END DESIGN
