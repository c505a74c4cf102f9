VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN brc_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 16000 ) ;
COMPONENTS 8 ;
    - u_fft.stage_reg DFF_T + PLACED ( 1000 1000 ) N ;
    - _1_ AND2_T + PLACED ( 1000 3000 ) N ;
    - u_ifft.out_reg DFF_T + PLACED ( 15000 1000 ) N ;
    - _2_ AND2_T + PLACED ( 15000 3000 ) N ;
    - held_reg DFF_T + PLACED ( 8000 8000 ) N ;
    - clkbuf_0_clk BUF_T + PLACED ( 8000 12000 ) N ;
    - FILLER_0_1 DECAP_T + SOURCE DIST + PLACED ( 4000 6000 ) N ;
    - FILLER_0_2 DECAP_T + SOURCE DIST + PLACED ( 12000 6000 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + LAYER M2 ( -50 0 ) ( 50 100 ) + PLACED ( 10000 0 ) N ;
    - out + NET n4 + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M2 ( -50 0 ) ( 50 100 ) + PLACED ( 19000 0 ) N ;
END PINS
NETS 6 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK ;
    - clknet_0_clk ( clkbuf_0_clk Y ) ( u_fft.stage_reg CLK ) ( u_ifft.out_reg CLK ) ( held_reg CLK ) + USE CLOCK ;
    - n1 ( u_fft.stage_reg Q ) ( _1_ A ) + USE SIGNAL ;
    - n2 ( u_ifft.out_reg Q ) ( _2_ A ) + USE SIGNAL ;
    - n3 ( _1_ Y ) ( held_reg D ) + USE SIGNAL ;
    - n4 ( _2_ Y ) ( PIN out ) + USE SIGNAL ;
END NETS
END DESIGN
