VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN crossing_delay ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 300000 ) ;
COMPONENTS 6 ;
    - u_mem RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 100000 100000 ) N ;
    - clkbuf_0_clk sg13g2_buf_8 + PLACED ( 950000 20000 ) N ;
    - dly_0 sg13g2_dlygate4sd3_1 + PLACED ( 950000 130000 ) N ;
    - clkbuf_1_clk sg13g2_buf_8 + PLACED ( 50000 130000 ) N ;
    - reg_a sg13g2_dfrbpq_1 + PLACED ( 30000 50000 ) N ;
    - reg_b sg13g2_dfrbpq_1 + PLACED ( 30000 250000 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 950000 360 ) N ;
END PINS
NETS 4 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK
      + ROUTED Metal4 ( 950000 360 ) ( * 20000 ) Via3_XY
      NEW Metal3 ( 950000 20000 ) Via2_YX ;
    - clknet_0_clk ( clkbuf_0_clk X ) ( dly_0 A ) + USE CLOCK
      + ROUTED Metal4 ( 953000 20000 ) ( * 130000 ) Via3_XY
      NEW Metal3 ( 953000 20000 ) Via3_XY ;
    - clknet_dly_0 ( dly_0 X ) ( clkbuf_1_clk A ) + USE CLOCK
      + ROUTED Metal4 ( 956000 130000 ) Via4_YX
      NEW Metal5 ( 956000 130000 ) ( 50000 * ) Via4_YX
      NEW Metal4 ( 50000 130000 ) Via3_XY ;
    - clknet_1_clk ( clkbuf_1_clk X ) ( reg_a CLK ) ( reg_b CLK ) + USE CLOCK
      + ROUTED Metal4 ( 40000 50000 ) ( * 250000 ) Via3_XY
      NEW Metal3 ( 40000 130000 ) ( 53000 * ) ;
END NETS
END DESIGN
