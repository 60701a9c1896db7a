VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rce ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
ROW ROW_0 CoreSite 4800 3780 FS DO 400 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 4800 7560 N DO 400 BY 1 STEP 480 0 ;
COMPONENTS 23 ;
    - flop_0 sg13g2_sdfrbpq_1 + PLACED ( 4800 3780 ) FS ;
    - flop_1 sg13g2_sdfrbpq_1 + PLACED ( 24000 3780 ) FS ;
    - flop_2 sg13g2_sdfrbpq_1 + PLACED ( 43200 3780 ) FS ;
    - flop_3 sg13g2_sdfrbpq_1 + PLACED ( 62400 3780 ) FS ;
    - flop_4 sg13g2_sdfrbpq_1 + PLACED ( 81600 3780 ) FS ;
    - flop_5 sg13g2_sdfrbpq_1 + PLACED ( 100800 3780 ) FS ;
    - flop_6 sg13g2_sdfrbpq_1 + PLACED ( 120000 3780 ) FS ;
    - flop_7 sg13g2_sdfrbpq_1 + PLACED ( 139200 3780 ) FS ;
    - gate_0 sg13g2_slgcp_1 + PLACED ( 4800 7560 ) N ;
    - gate_1 sg13g2_slgcp_1 + PLACED ( 14400 7560 ) N ;
    - enable_buffer_0 sg13g2_buf_4 + PLACED ( 24000 7560 ) N ;
    - enable_buffer_1 sg13g2_buf_4 + PLACED ( 28800 7560 ) N ;
    - mode_buffer sg13g2_buf_4 + PLACED ( 33600 7560 ) N ;
    - out_enable_buffer sg13g2_buf_4 + PLACED ( 38400 7560 ) N ;
    - scan_out_gate_0 sg13g2_and2_2 + PLACED ( 43200 7560 ) N ;
    - scan_out_gate_1 sg13g2_and2_2 + PLACED ( 48000 7560 ) N ;
    - scan_out_gate_2 sg13g2_and2_2 + PLACED ( 52800 7560 ) N ;
    - scan_out_gate_3 sg13g2_and2_2 + PLACED ( 57600 7560 ) N ;
    - scan_out_gate_4 sg13g2_and2_2 + PLACED ( 62400 7560 ) N ;
    - scan_out_gate_5 sg13g2_and2_2 + PLACED ( 67200 7560 ) N ;
    - scan_out_gate_6 sg13g2_and2_2 + PLACED ( 72000 7560 ) N ;
    - scan_out_gate_7 sg13g2_and2_2 + PLACED ( 76800 7560 ) N ;
    - spare_cs01_flop_1 sg13g2_sdfrbpq_1 + FIXED ( 158400 3780 ) FS ;
END COMPONENTS
PINS 20 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - hclk + NET hclk + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_mode + NET scan_mode + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 33 ;
    - clk ( PIN clk ) ( flop_0 CLK ) ( flop_3 CLK ) ( flop_4 CLK ) ( flop_5 CLK ) ( flop_6 CLK ) ( gate_0 CLK ) + USE CLOCK
      + ROUTED Metal2 ( 5000 1000 ) ( 5000 9000 ) ;
    - hclk ( PIN hclk ) ( gate_1 CLK ) + USE CLOCK ;
    - gated_clk_0 ( gate_0 GCLK ) ( flop_1 CLK ) ( flop_2 CLK ) + USE CLOCK ;
    - gated_clk_1 ( gate_1 GCLK ) ( flop_7 CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( enable_buffer_0 A ) ( enable_buffer_1 A ) ( out_enable_buffer A ) + USE SIGNAL ;
    - scan_enable_0 ( enable_buffer_0 X ) ( flop_0 SCE ) ( flop_1 SCE ) ( flop_2 SCE ) ( flop_3 SCE ) ( gate_0 SCE ) + USE SIGNAL ;
    - scan_enable_1 ( enable_buffer_1 X ) ( flop_4 SCE ) ( flop_5 SCE ) ( flop_6 SCE ) ( flop_7 SCE ) ( gate_1 SCE ) + USE SIGNAL ;
    - scan_mode ( PIN scan_mode ) ( mode_buffer A ) + USE SIGNAL ;
    - scan_mode_0 ( mode_buffer X ) + USE SIGNAL ;
    - scan_enable_2 ( out_enable_buffer X ) ( scan_out_gate_0 B ) ( scan_out_gate_1 B ) ( scan_out_gate_2 B ) ( scan_out_gate_3 B ) ( scan_out_gate_4 B ) ( scan_out_gate_5 B ) ( scan_out_gate_6 B ) ( scan_out_gate_7 B ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_0 SCD ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( flop_1 SCD ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( flop_2 SCD ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( flop_3 SCD ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( flop_4 SCD ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( flop_5 SCD ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( flop_6 SCD ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( flop_7 SCD ) + USE SIGNAL ;
    - state_0 ( flop_0 Q ) ( scan_out_gate_0 A ) + USE SIGNAL ;
    - state_1 ( flop_1 Q ) ( scan_out_gate_1 A ) + USE SIGNAL ;
    - state_2 ( flop_2 Q ) ( scan_out_gate_2 A ) + USE SIGNAL ;
    - state_3 ( flop_3 Q ) ( scan_out_gate_3 A ) ( gate_0 GATE ) + USE SIGNAL ;
    - state_4 ( flop_4 Q ) ( scan_out_gate_4 A ) + USE SIGNAL ;
    - state_5 ( flop_5 Q ) ( scan_out_gate_5 A ) + USE SIGNAL ;
    - state_6 ( flop_6 Q ) ( scan_out_gate_6 A ) + USE SIGNAL ;
    - state_7 ( flop_7 Q ) ( scan_out_gate_7 A ) ( gate_1 GATE ) + USE SIGNAL ;
    - scan_out[0] ( scan_out_gate_0 X ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_out[1] ( scan_out_gate_1 X ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_out[2] ( scan_out_gate_2 X ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_out[3] ( scan_out_gate_3 X ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - scan_out[4] ( scan_out_gate_4 X ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - scan_out[5] ( scan_out_gate_5 X ) ( PIN scan_out[5] ) + USE SIGNAL ;
    - scan_out[6] ( scan_out_gate_6 X ) ( PIN scan_out[6] ) + USE SIGNAL ;
    - scan_out[7] ( scan_out_gate_7 X ) ( PIN scan_out[7] ) + USE SIGNAL ;
END NETS
END DESIGN
