VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN crossing ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 300000 ) ;
COMPONENTS 4 ;
    - u_mem RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 100000 100000 ) N ;
    - clkbuf_0_clk sg13g2_buf_8 + PLACED ( 500000 200000 ) N ;
    - reg_a sg13g2_dfrbpq_1 + PLACED ( 400000 250000 ) N ;
    - reg_b sg13g2_dfrbpq_1 + PLACED ( 600000 250000 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 500000 360 ) N ;
END PINS
NETS 2 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK
      + ROUTED Metal4 ( 500000 360 ) ( * 201000 ) Via3_XY
      NEW Metal3 ( 500000 201000 ) Via2_YX ;
    - clknet_0_clk ( clkbuf_0_clk X ) ( reg_a CLK ) ( reg_b CLK ) + USE CLOCK
      + ROUTED Metal3 ( 400000 251000 ) ( 600000 * )
      NEW Metal4 ( 503000 201000 ) ( * 251000 ) Via3_XY
      NEW Metal3 ( 503000 201000 ) Via3_XY ;
END NETS
END DESIGN
