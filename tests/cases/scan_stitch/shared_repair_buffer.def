# Four chains of two flops before stitching, where a repair buffer on the last flop of chain 0 (flop_7) also feeds a gate
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN scan_stitch_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12000 10800 ) ;

COMPONENTS 20 ;
- flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 6000 1080 ) N ;
- flop_1 SDFHx1_ASAP7_75t_L + PLACED ( 3000 2160 ) N ;
- flop_2 SDFHx1_ASAP7_75t_L + PLACED ( 6000 3240 ) N ;
- flop_3 SDFHx1_ASAP7_75t_L + PLACED ( 3000 4320 ) N ;
- flop_4 SDFHx1_ASAP7_75t_L + PLACED ( 6000 5400 ) N ;
- flop_5 SDFHx1_ASAP7_75t_L + PLACED ( 3000 6480 ) N ;
- flop_6 SDFHx1_ASAP7_75t_L + PLACED ( 6000 7560 ) N ;
- flop_7 SDFHx1_ASAP7_75t_L + PLACED ( 3000 8640 ) N ;
- input_buffer_0 BUFx2_ASAP7_75t_L + PLACED ( 540 8640 ) N ;
- input_buffer_1 BUFx2_ASAP7_75t_L + PLACED ( 540 6480 ) N ;
- input_buffer_2 BUFx2_ASAP7_75t_L + PLACED ( 540 4320 ) N ;
- input_buffer_3 BUFx2_ASAP7_75t_L + PLACED ( 540 2160 ) N ;
- output_buffer_0 BUFx2_ASAP7_75t_L + PLACED ( 540 7560 ) N ;
- output_buffer_1 BUFx2_ASAP7_75t_L + PLACED ( 540 5400 ) N ;
- output_buffer_2 BUFx2_ASAP7_75t_L + PLACED ( 540 3240 ) N ;
- output_buffer_3 BUFx2_ASAP7_75t_L + PLACED ( 540 1080 ) N ;
- repair_buffer_0 BUFx2_ASAP7_75t_L + PLACED ( 4860 8640 ) N ;
- repair_buffer_1 BUFx2_ASAP7_75t_L + PLACED ( 7560 5400 ) N ;
- logic_gate_0 INVx1_ASAP7_75t_L + PLACED ( 9720 8640 ) N ;
- logic_gate_1 INVx1_ASAP7_75t_L + PLACED ( 9720 5400 ) N ;
END COMPONENTS

PINS 12 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL ;
- scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL ;
- scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
- scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL ;
- scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL ;
- scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL ;
- status_flag[0] + NET status_flag[0] + DIRECTION OUTPUT + USE SIGNAL ;
- status_flag[1] + NET status_flag[1] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS

NETS 26 ;
- clk ( PIN clk ) ( flop_0 CLK ) ( flop_1 CLK ) ( flop_2 CLK ) ( flop_3 CLK ) ( flop_4 CLK ) ( flop_5 CLK )
  ( flop_6 CLK ) ( flop_7 CLK ) + USE CLOCK ;
- scan_en ( PIN scan_en ) ( flop_0 SE ) ( flop_1 SE ) ( flop_2 SE ) ( flop_3 SE ) ( flop_4 SE ) ( flop_5 SE )
  ( flop_6 SE ) ( flop_7 SE ) + USE SIGNAL ;

- scan_in[0] ( PIN scan_in[0] ) ( input_buffer_0 A ) + USE SIGNAL ;
- scan_head_0 ( input_buffer_0 Y ) ( flop_6 SI ) + USE SIGNAL ;
- flop_6_qn ( flop_6 QN ) ( flop_7 SI ) + USE SIGNAL ;
- flop_7_qn ( flop_7 QN ) ( repair_buffer_0 A ) + USE SIGNAL ;
- repair_0 ( repair_buffer_0 Y ) ( output_buffer_0 A ) ( logic_gate_0 A ) + USE SIGNAL ;
- scan_out[0] ( output_buffer_0 Y ) ( PIN scan_out[0] ) + USE SIGNAL ;
- status_flag[0] ( logic_gate_0 Y ) ( PIN status_flag[0] ) + USE SIGNAL ;

- scan_in[1] ( PIN scan_in[1] ) ( input_buffer_1 A ) + USE SIGNAL ;
- scan_head_1 ( input_buffer_1 Y ) ( flop_5 SI ) + USE SIGNAL ;
- flop_5_qn ( flop_5 QN ) ( flop_4 SI ) + USE SIGNAL ;
- flop_4_qn ( flop_4 QN ) ( repair_buffer_1 A ) + USE SIGNAL ;
- repair_1 ( repair_buffer_1 Y ) ( output_buffer_1 A ) ( logic_gate_1 A ) + USE SIGNAL ;
- scan_out[1] ( output_buffer_1 Y ) ( PIN scan_out[1] ) + USE SIGNAL ;
- status_flag[1] ( logic_gate_1 Y ) ( PIN status_flag[1] ) + USE SIGNAL ;

- scan_in[2] ( PIN scan_in[2] ) ( input_buffer_2 A ) + USE SIGNAL ;
- scan_head_2 ( input_buffer_2 Y ) ( flop_3 SI ) + USE SIGNAL ;
- flop_3_qn ( flop_3 QN ) ( flop_2 SI ) + USE SIGNAL ;
- flop_2_qn ( flop_2 QN ) ( output_buffer_2 A ) + USE SIGNAL ;
- scan_out[2] ( output_buffer_2 Y ) ( PIN scan_out[2] ) + USE SIGNAL ;

- scan_in[3] ( PIN scan_in[3] ) ( input_buffer_3 A ) + USE SIGNAL ;
- scan_head_3 ( input_buffer_3 Y ) ( flop_0 SI ) + USE SIGNAL ;
- flop_0_qn ( flop_0 QN ) ( flop_1 SI ) + USE SIGNAL ;
- flop_1_qn ( flop_1 QN ) ( output_buffer_3 A ) + USE SIGNAL ;
- scan_out[3] ( output_buffer_3 Y ) ( PIN scan_out[3] ) + USE SIGNAL ;
END NETS

END DESIGN
