# Constructed level: two islands of four spares, a clock gate and two flops
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30024 10260 ) ;
ROW ROW_0 core 0 0 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_1 core 0 270 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_2 core 0 540 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_3 core 0 810 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_4 core 0 1080 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_5 core 0 1350 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_6 core 0 1620 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_7 core 0 1890 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_8 core 0 2160 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_9 core 0 2430 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_10 core 0 2700 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_11 core 0 2970 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_12 core 0 3240 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_13 core 0 3510 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_14 core 0 3780 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_15 core 0 4050 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_16 core 0 4320 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_17 core 0 4590 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_18 core 0 4860 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_19 core 0 5130 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_20 core 0 5400 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_21 core 0 5670 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_22 core 0 5940 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_23 core 0 6210 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_24 core 0 6480 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_25 core 0 6750 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_26 core 0 7020 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_27 core 0 7290 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_28 core 0 7560 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_29 core 0 7830 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_30 core 0 8100 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_31 core 0 8370 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_32 core 0 8640 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_33 core 0 8910 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_34 core 0 9180 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_35 core 0 9450 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_36 core 0 9720 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_37 core 0 9990 FS DO 556 BY 1 STEP 54 0 ;
COMPONENTS 15 ;
    - u_root_gate ICGx1_ASAP7_75t_L + PLACED ( 5400 5670 ) N ;
    - clkbuf_0 BUFx2_ASAP7_75t_L + PLACED ( 6480 5670 ) N ;
    - u_core.state_q\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 5400 4320 ) N ;
    - u_core.state_q\[1\] SDFHx1_ASAP7_75t_L + PLACED ( 17982 4320 ) N ;
    - u_inv INVx1_ASAP7_75t_L + PLACED ( 7560 4320 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_L + PLACED ( 2322 2160 ) N ;
    - spare_i0_00 INVx1_ASAP7_75t_L + FIXED ( 2160 2160 ) N ;
    - spare_i0_01 NAND2x1_ASAP7_75t_L + FIXED ( 2430 2160 ) N ;
    - spare_i0_02 SDFHx1_ASAP7_75t_L + FIXED ( 2160 2430 ) N ;
    - spare_i0_03 TIELOx1_ASAP7_75t_L + FIXED ( 2754 2160 ) N ;
    - spare_i1_00 INVx1_ASAP7_75t_L + FIXED ( 20142 2160 ) N ;
    - spare_i1_01 NAND2x1_ASAP7_75t_L + FIXED ( 20412 2160 ) N ;
    - spare_i1_02 SDFHx1_ASAP7_75t_L + FIXED ( 20142 2430 ) N ;
    - spare_i1_03 TIELOx1_ASAP7_75t_L + FIXED ( 20736 2160 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - din + NET din + DIRECTION INPUT + USE SIGNAL ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - dout + NET dout + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out + NET scan_out + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 11 ;
    - clk ( PIN clk ) ( u_root_gate CLK ) + USE SIGNAL ;
    - din ( PIN din ) ( u_root_gate ENA ) ( u_core.state_q\[0\] D ) + USE SIGNAL ;
    - scan_in ( PIN scan_in ) ( u_core.state_q\[0\] SI ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_root_gate SE ) ( u_core.state_q\[0\] SE ) ( u_core.state_q\[1\] SE ) + USE SIGNAL ;
    - dout ( PIN dout ) ( u_inv Y ) + USE SIGNAL ;
    - scan_out ( PIN scan_out ) ( u_core.state_q\[1\] QN ) + USE SIGNAL ;
    - gclk ( u_root_gate GCLK ) ( clkbuf_0 A ) + USE SIGNAL ;
    - clknet_0 ( clkbuf_0 Y ) ( u_core.state_q\[0\] CLK ) ( u_core.state_q\[1\] CLK ) ( spare_i0_02 CLK ) ( spare_i1_02 CLK ) + USE SIGNAL ;
    - q_a ( u_core.state_q\[0\] QN ) ( u_core.state_q\[1\] D ) ( u_core.state_q\[1\] SI ) ( u_inv A ) + USE SIGNAL ;
    - spare_i0_tie0 ( spare_i0_00 A ) ( spare_i0_01 A ) ( spare_i0_01 B ) ( spare_i0_02 D ) ( spare_i0_02 SE ) ( spare_i0_02 SI ) ( spare_i0_03 L ) + USE SIGNAL ;
    - spare_i1_tie0 ( spare_i1_00 A ) ( spare_i1_01 A ) ( spare_i1_01 B ) ( spare_i1_02 D ) ( spare_i1_02 SE ) ( spare_i1_02 SI ) ( spare_i1_03 L ) + USE SIGNAL ;
END NETS
END DESIGN
