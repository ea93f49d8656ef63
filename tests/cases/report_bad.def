VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN txs ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30240 21600 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 480 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 480 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2700 N DO 480 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 2970 FS DO 480 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 2160 3240 N DO 480 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 2160 3510 FS DO 480 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 2160 3780 N DO 480 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 2160 4050 FS DO 480 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 2160 4320 N DO 480 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 2160 4590 FS DO 480 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 2160 4860 N DO 480 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 2160 5130 FS DO 480 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 2160 5400 N DO 480 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 2160 5670 FS DO 480 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 2160 5940 N DO 480 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 2160 6210 FS DO 480 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 2160 6480 N DO 480 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 2160 6750 FS DO 480 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 2160 7020 N DO 480 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 2160 7290 FS DO 480 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 2160 7560 N DO 480 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 2160 7830 FS DO 480 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 2160 8100 N DO 480 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 2160 8370 FS DO 480 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 2160 8640 N DO 480 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 2160 8910 FS DO 480 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 2160 9180 N DO 480 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 2160 9450 FS DO 480 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 2160 9720 N DO 480 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 2160 9990 FS DO 480 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 2160 10260 N DO 480 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 2160 10530 FS DO 480 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 2160 10800 N DO 480 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 2160 11070 FS DO 480 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 2160 11340 N DO 480 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 2160 11610 FS DO 480 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 2160 11880 N DO 480 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 2160 12150 FS DO 480 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 2160 12420 N DO 480 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 2160 12690 FS DO 480 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 2160 12960 N DO 480 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 2160 13230 FS DO 480 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 2160 13500 N DO 480 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 2160 13770 FS DO 480 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 2160 14040 N DO 480 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 2160 14310 FS DO 480 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 2160 14580 N DO 480 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 2160 14850 FS DO 480 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 2160 15120 N DO 480 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 2160 15390 FS DO 480 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 2160 15660 N DO 480 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 2160 15930 FS DO 480 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 2160 16200 N DO 480 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 2160 16470 FS DO 480 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 2160 16740 N DO 480 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 2160 17010 FS DO 480 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 2160 17280 N DO 480 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 2160 17550 FS DO 480 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 2160 17820 N DO 480 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 2160 18090 FS DO 480 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 2160 18360 N DO 480 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 2160 18630 FS DO 480 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 2160 18900 N DO 480 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 2160 19170 FS DO 480 BY 1 STEP 54 0 ;
TRACKS X 116 DO 377 STEP 80 LAYER Pad ;
TRACKS Y 116 DO 269 STEP 80 LAYER Pad ;
TRACKS X 116 DO 377 STEP 80 LAYER M9 ;
TRACKS Y 116 DO 269 STEP 80 LAYER M9 ;
TRACKS X 116 DO 377 STEP 80 LAYER M8 ;
TRACKS Y 116 DO 269 STEP 80 LAYER M8 ;
TRACKS X 16 DO 473 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 338 STEP 64 LAYER M7 ;
TRACKS X 60 DO 629 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 338 STEP 64 LAYER M6 ;
TRACKS X 12 DO 630 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 450 STEP 48 LAYER M5 ;
TRACKS X 45 DO 839 STEP 36 LAYER M4 ;
TRACKS Y 12 DO 450 STEP 48 LAYER M4 ;
TRACKS X 9 DO 840 STEP 36 LAYER M3 ;
TRACKS Y 9 DO 600 STEP 36 LAYER M3 ;
TRACKS X 9 DO 840 STEP 36 LAYER M2 ;
TRACKS X 9 DO 840 STEP 36 LAYER M2 ;
TRACKS X 9 DO 840 STEP 36 LAYER M2 ;
TRACKS X 9 DO 840 STEP 36 LAYER M2 ;
TRACKS X 9 DO 840 STEP 36 LAYER M2 ;
TRACKS X 9 DO 840 STEP 36 LAYER M2 ;
TRACKS X 9 DO 840 STEP 36 LAYER M2 ;
TRACKS Y 45 DO 80 STEP 270 LAYER M2 ;
TRACKS Y 81 DO 80 STEP 270 LAYER M2 ;
TRACKS Y 117 DO 80 STEP 270 LAYER M2 ;
TRACKS Y 153 DO 80 STEP 270 LAYER M2 ;
TRACKS Y 189 DO 80 STEP 270 LAYER M2 ;
TRACKS Y 225 DO 80 STEP 270 LAYER M2 ;
TRACKS Y 270 DO 79 STEP 270 LAYER M2 ;
TRACKS X 9 DO 840 STEP 36 LAYER M1 ;
TRACKS Y 9 DO 600 STEP 36 LAYER M1 ;
COMPONENTS 92 ;
    - clock_delay0 BUFx2_ASAP7_75t_SL + PLACED ( 9450 17280 ) N ;
    - clock_delay1 BUFx2_ASAP7_75t_SL + PLACED ( 9720 17280 ) N ;
    - clock_delay10 BUFx2_ASAP7_75t_SL + PLACED ( 11394 16470 ) FS ;
    - clock_delay11 BUFx2_ASAP7_75t_SL + PLACED ( 11772 16740 ) N ;
    - clock_delay12 BUFx2_ASAP7_75t_SL + PLACED ( 11772 16470 ) FS ;
    - clock_delay13 BUFx2_ASAP7_75t_SL + PLACED ( 12150 16200 ) N ;
    - clock_delay14 BUFx2_ASAP7_75t_SL + PLACED ( 12150 16470 ) FS ;
    - clock_delay15 BUFx2_ASAP7_75t_SL + PLACED ( 12474 16200 ) N ;
    - clock_delay16 BUFx2_ASAP7_75t_SL + PLACED ( 12420 16470 ) FS ;
    - clock_delay17 BUFx2_ASAP7_75t_SL + PLACED ( 12690 16740 ) N ;
    - clock_delay18 BUFx2_ASAP7_75t_SL + PLACED ( 12690 16470 ) FS ;
    - clock_delay19 BUFx2_ASAP7_75t_SL + PLACED ( 12960 16740 ) N ;
    - clock_delay2 BUFx2_ASAP7_75t_SL + PLACED ( 9774 17010 ) FS ;
    - clock_delay20 BUFx2_ASAP7_75t_SL + PLACED ( 12906 17010 ) FS ;
    - clock_delay21 BUFx2_ASAP7_75t_SL + PLACED ( 13176 17010 ) FS ;
    - clock_delay22 BUFx2_ASAP7_75t_SL + PLACED ( 13014 17280 ) N ;
    - clock_delay23 BUFx2_ASAP7_75t_SL + PLACED ( 13176 17550 ) FS ;
    - clock_delay3 BUFx2_ASAP7_75t_SL + PLACED ( 10098 17010 ) FS ;
    - clock_delay4 BUFx2_ASAP7_75t_SL + PLACED ( 9990 16740 ) N ;
    - clock_delay5 BUFx2_ASAP7_75t_SL + PLACED ( 10260 16740 ) N ;
    - clock_delay6 BUFx2_ASAP7_75t_SL + PLACED ( 10530 16740 ) N ;
    - clock_delay7 BUFx2_ASAP7_75t_SL + PLACED ( 10908 16740 ) N ;
    - clock_delay8 BUFx2_ASAP7_75t_SL + PLACED ( 10962 16470 ) FS ;
    - clock_delay9 BUFx2_ASAP7_75t_SL + PLACED ( 11340 16740 ) N ;
    - clock_last BUFx2_ASAP7_75t_SL + PLACED ( 13230 17820 ) N ;
    - data_inv0 INVx1_ASAP7_75t_SL + PLACED ( 15012 17280 ) N ;
    - data_inv1 INVx1_ASAP7_75t_SL + PLACED ( 15228 17280 ) N ;
    - data_inv10 INVx1_ASAP7_75t_SL + PLACED ( 10476 19170 ) FS ;
    - data_inv11 INVx1_ASAP7_75t_SL + PLACED ( 11394 18900 ) N ;
    - data_inv12 INVx1_ASAP7_75t_SL + PLACED ( 12096 18630 ) FS ;
    - data_inv13 INVx1_ASAP7_75t_SL + PLACED ( 12636 18900 ) N ;
    - data_inv14 INVx1_ASAP7_75t_SL + PLACED ( 13284 18900 ) N ;
    - data_inv15 INVx1_ASAP7_75t_SL + PLACED ( 13878 18900 ) N ;
    - data_inv16 INVx1_ASAP7_75t_SL + PLACED ( 14688 18630 ) FS ;
    - data_inv2 INVx1_ASAP7_75t_SL + PLACED ( 14094 17820 ) N ;
    - data_inv3 INVx1_ASAP7_75t_SL + PLACED ( 12474 17280 ) N ;
    - data_inv4 INVx1_ASAP7_75t_SL + PLACED ( 11178 17820 ) N ;
    - data_inv5 INVx1_ASAP7_75t_SL + PLACED ( 11448 17820 ) N ;
    - data_inv6 INVx1_ASAP7_75t_SL + PLACED ( 11772 17280 ) N ;
    - data_inv7 INVx1_ASAP7_75t_SL + PLACED ( 9936 17550 ) FS ;
    - data_inv8 INVx1_ASAP7_75t_SL + PLACED ( 9450 18630 ) FS ;
    - data_inv9 INVx1_ASAP7_75t_SL + PLACED ( 9828 18900 ) N ;
    - fanout_load0 NAND2x1_ASAP7_75t_L + PLACED ( 18954 18090 ) FS ;
    - fanout_load1 NAND2x1_ASAP7_75t_L + PLACED ( 17550 17820 ) N ;
    - fanout_load10 NAND2x1_ASAP7_75t_L + PLACED ( 16902 17550 ) FS ;
    - fanout_load11 NAND2x1_ASAP7_75t_L + PLACED ( 19224 18900 ) N ;
    - fanout_load12 NAND2x1_ASAP7_75t_L + PLACED ( 17226 17280 ) N ;
    - fanout_load13 NAND2x1_ASAP7_75t_L + PLACED ( 18900 18900 ) N ;
    - fanout_load14 NAND2x1_ASAP7_75t_L + PLACED ( 16308 18360 ) N ;
    - fanout_load15 NAND2x1_ASAP7_75t_L + PLACED ( 17604 17550 ) FS ;
    - fanout_load16 NAND2x1_ASAP7_75t_L + PLACED ( 19278 17550 ) FS ;
    - fanout_load17 NAND2x1_ASAP7_75t_L + PLACED ( 18954 17550 ) FS ;
    - fanout_load18 NAND2x1_ASAP7_75t_L + PLACED ( 18954 17280 ) N ;
    - fanout_load19 NAND2x1_ASAP7_75t_L + PLACED ( 17550 18090 ) FS ;
    - fanout_load2 NAND2x1_ASAP7_75t_L + PLACED ( 19224 19170 ) FS ;
    - fanout_load20 NAND2x1_ASAP7_75t_L + PLACED ( 15984 18360 ) N ;
    - fanout_load21 NAND2x1_ASAP7_75t_L + PLACED ( 17388 18360 ) N ;
    - fanout_load22 NAND2x1_ASAP7_75t_L + PLACED ( 16038 17820 ) N ;
    - fanout_load23 NAND2x1_ASAP7_75t_L + PLACED ( 18954 17820 ) N ;
    - fanout_load24 NAND2x1_ASAP7_75t_L + PLACED ( 19278 18090 ) FS ;
    - fanout_load25 NAND2x1_ASAP7_75t_L + PLACED ( 18900 19170 ) FS ;
    - fanout_load26 NAND2x1_ASAP7_75t_L + PLACED ( 16038 18090 ) FS ;
    - fanout_load27 NAND2x1_ASAP7_75t_L + PLACED ( 16416 18630 ) FS ;
    - fanout_load28 NAND2x1_ASAP7_75t_L + PLACED ( 16038 17280 ) N ;
    - fanout_load29 NAND2x1_ASAP7_75t_L + PLACED ( 16038 17550 ) FS ;
    - fanout_load3 NAND2x1_ASAP7_75t_L + PLACED ( 18630 17550 ) FS ;
    - fanout_load4 NAND2x1_ASAP7_75t_L + PLACED ( 17496 18900 ) N ;
    - fanout_load5 NAND2x1_ASAP7_75t_L + PLACED ( 17496 19170 ) FS ;
    - fanout_load6 NAND2x1_ASAP7_75t_L + PLACED ( 18954 18360 ) N ;
    - fanout_load7 NAND2x1_ASAP7_75t_L + PLACED ( 17334 18630 ) FS ;
    - fanout_load8 NAND2x1_ASAP7_75t_L + PLACED ( 18954 18630 ) FS ;
    - fanout_load9 NAND2x1_ASAP7_75t_L + PLACED ( 17118 17820 ) N ;
    - g_lane\[0\].u_col_lane.column_x\[0\]\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_SL + PLACED ( 14148 18900 ) N ;
    - g_lane\[0\].u_col_lane.idt\[2\]\[0\]\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_SL + PLACED ( 10962 17550 ) FS ;
    - g_lane\[0\].u_col_lane.u_adst8.f\[0\]\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_SL + PLACED ( 10692 17280 ) N ;
    - g_lane\[0\].u_col_lane.u_dct8.g_eight.b\[0\]\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_SL + PLACED ( 12042 17550 ) FS ;
    - out_buffer BUFx2_ASAP7_75t_L + PLACED ( 15012 18630 ) FS ;
    - u_bank_if.bank_wdata\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_SL + PLACED ( 13608 18630 ) FS ;
    - u_cfg_port.op_setting\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 15228 18900 ) N ;
    - u_quant_rate.cost_bits\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_SL + PLACED ( 12420 18630 ) FS ;
    - u_quant_rate.distortion\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_SL + PLACED ( 11772 18360 ) N ;
    - u_quant_rate.rec_data\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_SL + PLACED ( 13068 18360 ) N ;
    - u_quant_rate.g_s1\[0\].level\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_SL + PLACED ( 9612 18630 ) FS ;
    - u_quant_rate.s2_error\[0\]\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_SL + PLACED ( 10314 18900 ) N ;
    - u_quant_rate.g_s3\[0\].square\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_SL + PLACED ( 11016 18630 ) FS ;
    - u_row_unit.u_adst8.f\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_SL + PLACED ( 13392 17280 ) N ;
    - u_row_unit.u_dct8.g_eight.b\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_SL + PLACED ( 14634 17550 ) FS ;
    - u_row_unit.u_dct8.y\[0\]\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_SL + PLACED ( 13554 17550 ) FS ;
    - u_surv_lane.idt_stage2\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_SL + PLACED ( 9558 18090 ) FS ;
    - u_surv_lane.u_adst8.d\[0\]\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_SL + PLACED ( 9234 17820 ) N ;
    - u_surv_lane.u_dct8.y\[0\]\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_SL + PLACED ( 9072 18360 ) N ;
    - wide_buffer BUFx4_ASAP7_75t_SL + PLACED ( 16308 18900 ) N ;
END COMPONENTS
PINS 4 ;
    - clk_cfg + NET clk_cfg + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 15276 21558 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 15084 21558 ) N ;
    - in_a + NET in_a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 15180 21558 ) N ;
    - out_y + NET out_y + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 14988 21558 ) N ;
END PINS
NETS 95 ;
    - cfg_q ( wide_buffer A ) ( u_cfg_port.op_setting\[0\]$_DFF_P_ QN ) + USE SIGNAL ;
    - clk_cfg ( PIN clk_cfg ) ( u_cfg_port.op_setting\[0\]$_DFF_P_ CLK ) + USE SIGNAL ;
    - clk_chain0 ( clock_delay1 A ) ( clock_delay0 Y ) + USE SIGNAL ;
    - clk_chain1 ( clock_delay2 A ) ( clock_delay1 Y ) + USE SIGNAL ;
    - clk_chain10 ( clock_delay11 A ) ( clock_delay10 Y ) + USE SIGNAL ;
    - clk_chain11 ( clock_delay12 A ) ( clock_delay11 Y ) + USE SIGNAL ;
    - clk_chain12 ( clock_delay13 A ) ( clock_delay12 Y ) + USE SIGNAL ;
    - clk_chain13 ( clock_delay14 A ) ( clock_delay13 Y ) + USE SIGNAL ;
    - clk_chain14 ( clock_delay15 A ) ( clock_delay14 Y ) + USE SIGNAL ;
    - clk_chain15 ( clock_delay16 A ) ( clock_delay15 Y ) + USE SIGNAL ;
    - clk_chain16 ( clock_delay17 A ) ( clock_delay16 Y ) + USE SIGNAL ;
    - clk_chain17 ( clock_delay18 A ) ( clock_delay17 Y ) + USE SIGNAL ;
    - clk_chain18 ( clock_delay19 A ) ( clock_delay18 Y ) + USE SIGNAL ;
    - clk_chain19 ( clock_delay20 A ) ( clock_delay19 Y ) + USE SIGNAL ;
    - clk_chain2 ( clock_delay3 A ) ( clock_delay2 Y ) + USE SIGNAL ;
    - clk_chain20 ( clock_delay21 A ) ( clock_delay20 Y ) + USE SIGNAL ;
    - clk_chain21 ( clock_delay22 A ) ( clock_delay21 Y ) + USE SIGNAL ;
    - clk_chain22 ( clock_delay23 A ) ( clock_delay22 Y ) + USE SIGNAL ;
    - clk_chain23 ( clock_last A ) ( clock_delay23 Y ) + USE SIGNAL ;
    - clk_chain3 ( clock_delay4 A ) ( clock_delay3 Y ) + USE SIGNAL ;
    - clk_chain4 ( clock_delay5 A ) ( clock_delay4 Y ) + USE SIGNAL ;
    - clk_chain5 ( clock_delay6 A ) ( clock_delay5 Y ) + USE SIGNAL ;
    - clk_chain6 ( clock_delay7 A ) ( clock_delay6 Y ) + USE SIGNAL ;
    - clk_chain7 ( clock_delay8 A ) ( clock_delay7 Y ) + USE SIGNAL ;
    - clk_chain8 ( clock_delay9 A ) ( clock_delay8 Y ) + USE SIGNAL ;
    - clk_chain9 ( clock_delay9 Y ) ( clock_delay10 A ) + USE SIGNAL ;
    - clk_core ( PIN clk_core ) ( u_surv_lane.u_dct8.y\[0\]\[0\]$_DFF_P_ CLK ) ( u_surv_lane.u_adst8.d\[0\]\[0\]$_DFF_P_ CLK ) ( u_row_unit.u_dct8.y\[0\]\[0\]$_DFF_P_ CLK ) ( u_row_unit.u_dct8.g_eight.b\[0\]$_DFF_P_ CLK ) ( u_quant_rate.s2_error\[0\]\[0\]$_DFF_P_ CLK ) ( u_quant_rate.rec_data\[0\]$_DFF_P_ CLK )
      ( u_quant_rate.distortion\[0\]$_DFF_P_ CLK ) ( g_lane\[0\].u_col_lane.u_adst8.f\[0\]\[0\]$_DFF_P_ CLK ) ( g_lane\[0\].u_col_lane.column_x\[0\]\[0\]$_DFF_P_ CLK ) ( clock_delay0 A ) + USE SIGNAL ;
    - clk_late ( u_surv_lane.idt_stage2\[0\]$_DFF_P_ CLK ) ( u_row_unit.u_adst8.f\[0\]$_DFF_P_ CLK ) ( u_quant_rate.g_s3\[0\].square\[0\]$_DFF_P_ CLK ) ( u_quant_rate.g_s1\[0\].level\[0\]$_DFF_P_ CLK ) ( u_quant_rate.cost_bits\[0\]$_DFF_P_ CLK ) ( u_bank_if.bank_wdata\[0\]$_DFF_P_ CLK ) ( g_lane\[0\].u_col_lane.u_dct8.g_eight.b\[0\]\[0\]$_DFF_P_ CLK )
      ( g_lane\[0\].u_col_lane.idt\[2\]\[0\]\[0\]$_DFF_P_ CLK ) ( clock_last Y ) + USE SIGNAL ;
    - d0 ( u_row_unit.u_dct8.g_eight.b\[0\]$_DFF_P_ D ) ( data_inv0 Y ) + USE SIGNAL ;
    - d1 ( u_row_unit.u_adst8.f\[0\]$_DFF_P_ D ) ( data_inv1 Y ) + USE SIGNAL ;
    - d10 ( u_quant_rate.s2_error\[0\]\[0\]$_DFF_P_ D ) ( data_inv10 Y ) + USE SIGNAL ;
    - d11 ( u_quant_rate.g_s3\[0\].square\[0\]$_DFF_P_ D ) ( data_inv11 Y ) + USE SIGNAL ;
    - d12 ( u_quant_rate.distortion\[0\]$_DFF_P_ D ) ( data_inv12 Y ) + USE SIGNAL ;
    - d13 ( u_quant_rate.cost_bits\[0\]$_DFF_P_ D ) ( data_inv13 Y ) + USE SIGNAL ;
    - d14 ( u_quant_rate.rec_data\[0\]$_DFF_P_ D ) ( data_inv14 Y ) + USE SIGNAL ;
    - d15 ( u_bank_if.bank_wdata\[0\]$_DFF_P_ D ) ( data_inv15 Y ) + USE SIGNAL ;
    - d16 ( g_lane\[0\].u_col_lane.column_x\[0\]\[0\]$_DFF_P_ D ) ( data_inv16 Y ) + USE SIGNAL ;
    - d2 ( u_row_unit.u_dct8.y\[0\]\[0\]$_DFF_P_ D ) ( data_inv2 Y ) + USE SIGNAL ;
    - d3 ( g_lane\[0\].u_col_lane.u_dct8.g_eight.b\[0\]\[0\]$_DFF_P_ D ) ( data_inv3 Y ) + USE SIGNAL ;
    - d4 ( g_lane\[0\].u_col_lane.u_adst8.f\[0\]\[0\]$_DFF_P_ D ) ( data_inv4 Y ) + USE SIGNAL ;
    - d5 ( g_lane\[0\].u_col_lane.idt\[2\]\[0\]\[0\]$_DFF_P_ D ) ( data_inv5 Y ) + USE SIGNAL ;
    - d6 ( u_surv_lane.u_adst8.d\[0\]\[0\]$_DFF_P_ D ) ( data_inv6 Y ) + USE SIGNAL ;
    - d7 ( u_surv_lane.idt_stage2\[0\]$_DFF_P_ D ) ( data_inv7 Y ) + USE SIGNAL ;
    - d8 ( u_surv_lane.u_dct8.y\[0\]\[0\]$_DFF_P_ D ) ( data_inv8 Y ) + USE SIGNAL ;
    - d9 ( u_quant_rate.g_s1\[0\].level\[0\]$_DFF_P_ D ) ( data_inv9 Y ) + USE SIGNAL ;
    - in_a ( PIN in_a ) ( u_cfg_port.op_setting\[0\]$_DFF_P_ D ) ( fanout_load9 B ) ( fanout_load8 B ) ( fanout_load7 B ) ( fanout_load6 B ) ( fanout_load5 B )
      ( fanout_load4 B ) ( fanout_load3 B ) ( fanout_load29 B ) ( fanout_load28 B ) ( fanout_load27 B ) ( fanout_load26 B ) ( fanout_load25 B ) ( fanout_load24 B )
      ( fanout_load23 B ) ( fanout_load22 B ) ( fanout_load21 B ) ( fanout_load20 B ) ( fanout_load2 B ) ( fanout_load19 B ) ( fanout_load18 B ) ( fanout_load17 B )
      ( fanout_load16 B ) ( fanout_load15 B ) ( fanout_load14 B ) ( fanout_load13 B ) ( fanout_load12 B ) ( fanout_load11 B ) ( fanout_load10 B ) ( fanout_load1 B )
      ( fanout_load0 B ) ( data_inv0 A ) + USE SIGNAL ;
    - load0 ( fanout_load0 Y ) + USE SIGNAL ;
    - load1 ( fanout_load1 Y ) + USE SIGNAL ;
    - load10 ( fanout_load10 Y ) + USE SIGNAL ;
    - load11 ( fanout_load11 Y ) + USE SIGNAL ;
    - load12 ( fanout_load12 Y ) + USE SIGNAL ;
    - load13 ( fanout_load13 Y ) + USE SIGNAL ;
    - load14 ( fanout_load14 Y ) + USE SIGNAL ;
    - load15 ( fanout_load15 Y ) + USE SIGNAL ;
    - load16 ( fanout_load16 Y ) + USE SIGNAL ;
    - load17 ( fanout_load17 Y ) + USE SIGNAL ;
    - load18 ( fanout_load18 Y ) + USE SIGNAL ;
    - load19 ( fanout_load19 Y ) + USE SIGNAL ;
    - load2 ( fanout_load2 Y ) + USE SIGNAL ;
    - load20 ( fanout_load20 Y ) + USE SIGNAL ;
    - load21 ( fanout_load21 Y ) + USE SIGNAL ;
    - load22 ( fanout_load22 Y ) + USE SIGNAL ;
    - load23 ( fanout_load23 Y ) + USE SIGNAL ;
    - load24 ( fanout_load24 Y ) + USE SIGNAL ;
    - load25 ( fanout_load25 Y ) + USE SIGNAL ;
    - load26 ( fanout_load26 Y ) + USE SIGNAL ;
    - load27 ( fanout_load27 Y ) + USE SIGNAL ;
    - load28 ( fanout_load28 Y ) + USE SIGNAL ;
    - load29 ( fanout_load29 Y ) + USE SIGNAL ;
    - load3 ( fanout_load3 Y ) + USE SIGNAL ;
    - load4 ( fanout_load4 Y ) + USE SIGNAL ;
    - load5 ( fanout_load5 Y ) + USE SIGNAL ;
    - load6 ( fanout_load6 Y ) + USE SIGNAL ;
    - load7 ( fanout_load7 Y ) + USE SIGNAL ;
    - load8 ( fanout_load8 Y ) + USE SIGNAL ;
    - load9 ( fanout_load9 Y ) + USE SIGNAL ;
    - out_y ( PIN out_y ) ( out_buffer Y ) + USE SIGNAL ;
    - q0 ( u_row_unit.u_dct8.g_eight.b\[0\]$_DFF_P_ QN ) ( data_inv1 A ) + USE SIGNAL ;
    - q1 ( u_row_unit.u_adst8.f\[0\]$_DFF_P_ QN ) ( data_inv2 A ) + USE SIGNAL ;
    - q10 ( u_quant_rate.s2_error\[0\]\[0\]$_DFF_P_ QN ) ( data_inv11 A ) + USE SIGNAL ;
    - q11 ( u_quant_rate.g_s3\[0\].square\[0\]$_DFF_P_ QN ) ( data_inv12 A ) + USE SIGNAL ;
    - q12 ( u_quant_rate.distortion\[0\]$_DFF_P_ QN ) ( data_inv13 A ) + USE SIGNAL ;
    - q13 ( u_quant_rate.cost_bits\[0\]$_DFF_P_ QN ) ( data_inv14 A ) + USE SIGNAL ;
    - q14 ( u_quant_rate.rec_data\[0\]$_DFF_P_ QN ) ( data_inv15 A ) + USE SIGNAL ;
    - q15 ( u_bank_if.bank_wdata\[0\]$_DFF_P_ QN ) ( data_inv16 A ) + USE SIGNAL ;
    - q16 ( out_buffer A ) ( g_lane\[0\].u_col_lane.column_x\[0\]\[0\]$_DFF_P_ QN ) + USE SIGNAL ;
    - q2 ( u_row_unit.u_dct8.y\[0\]\[0\]$_DFF_P_ QN ) ( data_inv3 A ) + USE SIGNAL ;
    - q3 ( g_lane\[0\].u_col_lane.u_dct8.g_eight.b\[0\]\[0\]$_DFF_P_ QN ) ( data_inv4 A ) + USE SIGNAL ;
    - q4 ( g_lane\[0\].u_col_lane.u_adst8.f\[0\]\[0\]$_DFF_P_ QN ) ( data_inv5 A ) + USE SIGNAL ;
    - q5 ( g_lane\[0\].u_col_lane.idt\[2\]\[0\]\[0\]$_DFF_P_ QN ) ( data_inv6 A ) + USE SIGNAL ;
    - q6 ( u_surv_lane.u_adst8.d\[0\]\[0\]$_DFF_P_ QN ) ( data_inv7 A ) + USE SIGNAL ;
    - q7 ( u_surv_lane.idt_stage2\[0\]$_DFF_P_ QN ) ( data_inv8 A ) + USE SIGNAL ;
    - q8 ( u_surv_lane.u_dct8.y\[0\]\[0\]$_DFF_P_ QN ) ( data_inv9 A ) + USE SIGNAL ;
    - q9 ( u_quant_rate.g_s1\[0\].level\[0\]$_DFF_P_ QN ) ( data_inv10 A ) + USE SIGNAL ;
    - wide ( wide_buffer Y ) ( fanout_load9 A ) ( fanout_load8 A ) ( fanout_load7 A ) ( fanout_load6 A ) ( fanout_load5 A ) ( fanout_load4 A )
      ( fanout_load3 A ) ( fanout_load29 A ) ( fanout_load28 A ) ( fanout_load27 A ) ( fanout_load26 A ) ( fanout_load25 A ) ( fanout_load24 A ) ( fanout_load23 A )
      ( fanout_load22 A ) ( fanout_load21 A ) ( fanout_load20 A ) ( fanout_load2 A ) ( fanout_load19 A ) ( fanout_load18 A ) ( fanout_load17 A ) ( fanout_load16 A )
      ( fanout_load15 A ) ( fanout_load14 A ) ( fanout_load13 A ) ( fanout_load12 A ) ( fanout_load11 A ) ( fanout_load10 A ) ( fanout_load1 A ) ( fanout_load0 A ) + USE SIGNAL ;
END NETS
END DESIGN
