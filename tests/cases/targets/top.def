VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN brc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 533736 178470 ) ;

ROW ROW_0 asap7sc7p5t 3888 1080 N DO 100 BY 1 STEP 54 0 ;

COMPONENTS 9 ;
- u_lane0 brc_lane + FIXED ( 3888 44820 ) N ;
- u_lane1 brc_lane + FIXED ( 128304 44820 ) N ;
- u_lane2 brc_lane + FIXED ( 292896 44820 ) FN ;
- u_lane3 brc_lane + FIXED ( 417312 44820 ) FN ;
- tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 3888 1080 ) N ;
- spine_buffer BUFx4_ASAP7_75t_R + PLACED ( 4104 1080 ) N ;
- spine_inverter INVx2_ASAP7_75t_SL + PLACED ( 4536 1080 ) N ;
- status_buffer BUFx2_ASAP7_75t_R + PLACED ( 4806 1080 ) N ;
- command_buffer BUFx2_ASAP7_75t_R + PLACED ( 5076 1080 ) N ;
END COMPONENTS

END DESIGN
