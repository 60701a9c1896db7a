VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rce ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2223360 1489320 ) ;
ROW ROW_0 CoreSite 4800 3780 FS DO 4612 BY 1 STEP 480 0 ;
ROW ROW_391 CoreSite 4800 1481760 N DO 4612 BY 1 STEP 480 0 ;
COMPONENTS 19 ;
    - spare_cs03_flop_1 sg13g2_sdfrbpq_1 + FIXED ( 787200 464940 ) N ;
    - spare_cs03_mux2_1 sg13g2_mux2_1 + FIXED ( 787200 468720 ) FS ;
    - spare_cs03_a21oi_1 sg13g2_a21oi_1 + FIXED ( 792000 468720 ) FS ;
    - spare_cs03_o21ai_1 sg13g2_o21ai_1 + FIXED ( 794400 468720 ) FS ;
    - spare_cs03_buf_1 sg13g2_buf_2 + FIXED ( 796800 468720 ) FS ;
    - spare_cs03_tielo_1 sg13g2_tielo + FIXED ( 799200 468720 ) FS ;
    - spare_cs03_tielo_2 sg13g2_tielo + FIXED ( 801120 468720 ) FS ;
    - spare_cs03_nand2_1 sg13g2_nand2_1 + FIXED ( 787200 472500 ) N ;
    - spare_cs03_nand2_2 sg13g2_nand2_1 + FIXED ( 789120 472500 ) N ;
    - spare_cs03_nor2_1 sg13g2_nor2_1 + FIXED ( 791040 472500 ) N ;
    - spare_cs03_nor2_2 sg13g2_nor2_1 + FIXED ( 792960 472500 ) N ;
    - spare_cs03_inv_1 sg13g2_inv_1 + FIXED ( 794880 472500 ) N ;
    - spare_cs03_inv_2 sg13g2_inv_1 + FIXED ( 796320 472500 ) N ;
    - spare_cs03_tielo_3 sg13g2_tielo + FIXED ( 797760 472500 ) N ;
    - u_ingest.format_error$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 911040 464940 ) N ;
    - _44298_ sg13g2_inv_1 + PLACED ( 913440 551880 ) FS ;
    - _44299_ sg13g2_nand2_1 + PLACED ( 914400 555660 ) N ;
    - _44304_ sg13g2_nor2_1 + PLACED ( 908160 468720 ) FS ;
    - _44310_ sg13g2_inv_1 + PLACED ( 1001280 476280 ) FS ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 746400 360 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 748800 360 ) N ;
END PINS
NETS 9 ;
    - clk ( PIN clk ) ( spare_cs03_flop_1 CLK ) ( u_ingest.format_error$_DFF_PP0_ CLK ) + USE CLOCK ;
    - rst_n ( PIN rst_n ) ( u_ingest.format_error$_DFF_PP0_ RESET_B ) ( _44298_ A ) + USE SIGNAL ;
    - spare_cs03_tielo_1_net ( spare_cs03_tielo_1 L_LO ) ( spare_cs03_flop_1 RESET_B ) ( spare_cs03_flop_1 SCD ) ( spare_cs03_flop_1 D ) ( spare_cs03_flop_1 SCE ) ( spare_cs03_mux2_1 A0 ) ( spare_cs03_mux2_1 A1 )
      ( spare_cs03_mux2_1 S ) ( spare_cs03_a21oi_1 A1 ) + USE SIGNAL ;
    - spare_cs03_tielo_2_net ( spare_cs03_tielo_2 L_LO ) ( spare_cs03_a21oi_1 A2 ) ( spare_cs03_a21oi_1 B1 ) ( spare_cs03_o21ai_1 B1 ) ( spare_cs03_o21ai_1 A1 ) ( spare_cs03_o21ai_1 A2 ) ( spare_cs03_buf_1 A )
      ( spare_cs03_nand2_1 A ) ( spare_cs03_nand2_1 B ) + USE SIGNAL ;
    - spare_cs03_tielo_3_net ( spare_cs03_tielo_3 L_LO ) ( spare_cs03_nand2_2 A ) ( spare_cs03_nand2_2 B ) ( spare_cs03_nor2_1 A ) ( spare_cs03_nor2_1 B ) ( spare_cs03_nor2_2 A ) ( spare_cs03_nor2_2 B )
      ( spare_cs03_inv_1 A ) ( spare_cs03_inv_2 A ) + USE SIGNAL ;
    - _21500_ ( _44298_ Y ) ( _44299_ B ) + USE SIGNAL
      + ROUTED Metal2 ( 914880 552240 ) ( * 556200 )
      NEW Metal2 ( 914880 556200 ) Via2_YX ;
    - _21503_ ( _44299_ Y ) ( u_ingest.format_error$_DFF_PP0_ D ) + USE SIGNAL ;
    - u_ingest.format_error ( u_ingest.format_error$_DFF_PP0_ Q ) ( _44299_ A ) ( _44304_ B ) ( u_ingest.format_error$_DFF_PP0_ SCD ) + USE SIGNAL ;
    - _21510_ ( _44304_ Y ) ( _44310_ A ) ( _44304_ A ) + USE SIGNAL ;
END NETS
END DESIGN
