# A placement without its closing parenthesis
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cso ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 20000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 52 ;
    - u_backend.gen_column\[0\].u_sram.u_macro fakeram_256x128 + FIXED ( 2106 12960 ) FN ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1080 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1350 ) FS ;
    - TAP_2 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1620 ) N ;
    - TAP_3 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1890 ) FS ;
    - u_tx_out.data_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 1404 1080 ) N ;
    - u_tx_out.data_q\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 2700 1080 ) N ;
    - u_tx_out.data_q\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 3996 1080 ) N ;
    - u_tx_out.data_q\[3\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 5292 1080 ) N ;
    - u_tx_out.valid_q$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 6588 1080 ) N ;
    - u_tx_out.ready_buffer BUFx4f_ASAP7_75t_SL + SOURCE TIMING + PLACED ( 7884 1080 ) N ;
    - _1001_ INVx1_ASAP7_75t_R + PLACED ( 8424 1080 ) N ;
    - _1002_ NAND2xp5_ASAP7_75t_R + PLACED ( 8640 1080 ) N ;
    - _1003_ NOR2xp33_ASAP7_75t_R + PLACED ( 8910 1080 ) N ;
    - _1004_ AO21x1_ASAP7_75t_R + PLACED ( 9180 1080 ) N ;
    - _1005_ OA21x2_ASAP7_75t_L + PLACED ( 9558 1080 ) N ;
    - _1006_ XOR2xp5_ASAP7_75t_R
      + PLACED ( 9936 1080 ) N ;
    - _1007_ XNOR2xp5_ASAP7_75t_R
      + SOURCE NETLIST
      + PLACED ( 1404 1350 ) FS ;
    - _1008_ AND2x2_ASAP7_75t_R + PLACED ( 2106 1350 ) FS
      + WEIGHT 10 ;
    - _1009_ OR3x1_ASAP7_75t_R + PLACED ( 2538 1350 FS ;
    - _1010_ FAx1_ASAP7_75t_R + PLACED ( 3024 1350 ) FS ;
    - _1011_ HB1xp67_ASAP7_75t_R + PLACED ( 4104 1350 ) FS ;
    - _1012_ INVx2_ASAP7_75t_SL + PLACED ( 4374 1350 ) FS ;
    - _1013_ BUFx2_ASAP7_75t_R + PLACED ( 4644 1350 ) FS ;
    - _1014_ AOI22xp5_ASAP7_75t_R + PLACED ( 4968 1350 ) FS ;
    - _1015_ OAI21xp5_ASAP7_75t_R + PLACED ( 5400 1350 ) FS ;
    - _1016_ NAND3xp33_ASAP7_75t_R + PLACED ( 5724 1350 ) FS ;
    - _1017_ NOR3xp33_ASAP7_75t_R + PLACED ( 6048 1350 ) FS ;
    - _1018_ AO22x1_ASAP7_75t_R + PLACED ( 6372 1350 ) FS ;
    - _1019_ OA211x2_ASAP7_75t_R + PLACED ( 6804 1350 ) FS ;
    - _1020_ XOR2xp5_ASAP7_75t_L + PLACED ( 1404 1620 ) N ;
    - u_csum.gen_engine\[0\].u_adder.carry_q$_DFF_P_ SDFHx2_ASAP7_75t_R + PLACED ( 2700 1620 ) N ;
    - u_csum.gen_engine\[1\].u_adder.carry_q$_DFF_P_ SDFHx2_ASAP7_75t_R
      + SOURCE NETLIST + PLACED ( 4104 1620 ) N
      ;
    - clkbuf_0_tx_clk BUFx24_ASAP7_75t_SL + SOURCE TIMING + FIXED ( 5508 1620 ) N ;
    - clkbuf_1_0__f_tx_clk BUFx12f_ASAP7_75t_SL + SOURCE TIMING + FIXED ( 7020 1620 ) N ;
    - u_rx_pass.stage_q\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 1404 1890 ) FS ;
    - u_rx_pass.stage_q\[1\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + COVER ( 2484 1890 ) FS ;
    - spare_inv INVx1_ASAP7_75t_R + UNPLACED ;
    - hold_buffer_7 HB2xp67_ASAP7_75t_R + SOURCE TIMING + PLACED ( 3564 1890 ) FS ;
    - _1021_ AND3x1_ASAP7_75t_R + PLACED ( 3888 1890 ) FS ;
    - DECAP_0_20 DECAPx2_ASAP7_75t_R + SOURCE DIST + PLACED ( 10638 1080 ) N ;
    - DECAP_1_30 DECAPx4_ASAP7_75t_R + SOURCE DIST + PLACED ( 7452 1350 ) FS ;
    - DECAP_2_40 DECAPx10_ASAP7_75t_R + SOURCE DIST + PLACED ( 9072 1620 ) N ;
    - DECAP_3_50 DECAPx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 4482 1890 ) FS ;
    - FILLER_0_10 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 10314 1080 ) N ;
    - FILLER_0_12 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 10422 1080 ) N ;
    - FILLER_0_14 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 10530 1080 ) N ;
    - FILLER_1_20 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 7236 1350 ) FS ;
    - FILLER_1_22 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 7344 1350 ) FS ;
    - FILLER_2_30 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 8964 1620 ) N ;
    - FILLER_3_40 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 4266 1890 ) FS ;
    - FILLER_3_42 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 4374 1890 ) FS ;
END COMPONENTS
NETS 0 ;
END NETS
END DESIGN
