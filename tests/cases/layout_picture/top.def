VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN brc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 30000 ) ;
COMPONENTS 8 ;
    - u_lane0 brc_lane + FIXED ( 2000 12000 ) N ;
    - u_lane1 brc_lane + FIXED ( 36000 12000 ) FN ;
    - u_buffers.u_ping.u_macro SRAM_T + FIXED ( 24000 2000 ) N ;
    - u_butterfly.sum_reg DFF_T + PLACED ( 26000 8000 ) N ;
    - _1_ AND2_T + PLACED ( 30000 8000 ) N ;
    - u_decoder.cmd_reg DFF_T + PLACED ( 26000 10000 ) N ;
    - input1 BUF_T + PLACED ( 33000 1000 ) N ;
    - FILLER_0_1 DECAP_T + SOURCE DIST + PLACED ( 14000 10000 ) N ;
END COMPONENTS
PINS 1 ;
    - adc + NET adc + DIRECTION INPUT + USE SIGNAL
      + LAYER M2 ( -50 0 ) ( 50 100 ) + PLACED ( 33500 0 ) N ;
END PINS
BLOCKAGES 3 ;
    - LAYER M1 RECT ( 2000 0 ) ( 12000 8000 ) ;
    - PLACEMENT RECT ( 2000 0 ) ( 12000 8000 ) ;
    - PLACEMENT RECT ( 22000 12000 ) ( 36000 28000 ) ;
END BLOCKAGES
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M7 400 + SHAPE STRIPE ( 31000 1000 ) ( 31000 29000 ) ;
END SPECIALNETS
NETS 4 ;
    - n1 ( u_butterfly.sum_reg Q ) ( _1_ A ) + USE SIGNAL ;
    - n2 ( _1_ Y ) ( u_decoder.cmd_reg D ) + USE SIGNAL
      + ROUTED M7 ( 32000 9000 ) ( * 20000 ) ;
    - adc ( PIN adc ) ( input1 A ) + USE SIGNAL ;
    - adc_in ( input1 Y ) ( u_lane0 adc ) ( u_lane1 adc ) + USE SIGNAL ;
END NETS
END DESIGN
