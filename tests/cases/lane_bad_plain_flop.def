# Written by tests/cases/make_cases.py; edit that script, not this file.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ecc_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2430 3510 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 45 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 45 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 45 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 45 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 1080 N DO 45 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 0 1350 FS DO 45 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 0 1620 N DO 45 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 0 1890 FS DO 45 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 0 2160 N DO 45 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 0 2430 FS DO 45 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 0 2700 N DO 45 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 0 2970 FS DO 45 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 0 3240 N DO 45 BY 1 STEP 54 0 ;
TRACKS X 18 DO 67 STEP 36 LAYER M1 ;
TRACKS Y 18 DO 97 STEP 36 LAYER M1 ;
TRACKS X 18 DO 67 STEP 36 LAYER M2 ;
TRACKS Y 18 DO 97 STEP 36 LAYER M2 ;
TRACKS X 18 DO 67 STEP 36 LAYER M3 ;
TRACKS Y 18 DO 97 STEP 36 LAYER M3 ;
TRACKS X 18 DO 50 STEP 48 LAYER M4 ;
TRACKS Y 18 DO 73 STEP 48 LAYER M4 ;
TRACKS X 18 DO 50 STEP 48 LAYER M5 ;
TRACKS Y 18 DO 73 STEP 48 LAYER M5 ;
TRACKS X 18 DO 37 STEP 64 LAYER M6 ;
TRACKS Y 18 DO 54 STEP 64 LAYER M6 ;
TRACKS X 18 DO 37 STEP 64 LAYER M7 ;
TRACKS Y 18 DO 54 STEP 64 LAYER M7 ;
COMPONENTS 24 ;
    - u_core_gate ICGx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_dfi_select_n INVx1_ASAP7_75t_R + PLACED ( 972 0 ) N ;
    - u_dfi_mux AO22x1_ASAP7_75t_R + PLACED ( 1134 0 ) N ;
    - u_dfi_gate ICGx1_ASAP7_75t_R + PLACED ( 0 270 ) FS ;
    - u_scan_en_buffer BUFx2_ASAP7_75t_R + PLACED ( 972 270 ) FS ;
    - u_tie_low TIELOx1_ASAP7_75t_R + PLACED ( 1242 270 ) FS ;
    - u_tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 1404 270 ) FS ;
    - u_tap_1 TAPCELL_ASAP7_75t_R + FIXED ( 1512 270 ) FS ;
    - u_req_valid_q SDFHx1_ASAP7_75t_R + PLACED ( 0 540 ) N ;
    - u_rst_dfi_sync_0 SDFHx1_ASAP7_75t_R + PLACED ( 0 810 ) FS ;
    - u_rst_dfi_sync_1 SDFHx1_ASAP7_75t_R + PLACED ( 0 1080 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 1350 1080 ) N ;
    - u_rsp_valid_q SDFHx1_ASAP7_75t_R + PLACED ( 0 1350 ) FS ;
    - u_cmd_valid_q SDFHx1_ASAP7_75t_R + PLACED ( 0 1620 ) N ;
    - u_scan_out_0_buffer BUFx2_ASAP7_75t_R + PLACED ( 1350 1620 ) N ;
    - u_wrlat_sync_0 SDFHx1_ASAP7_75t_R + PLACED ( 0 1890 ) FS ;
    - u_wrlat_sync_1 SDFHx1_ASAP7_75t_R + PLACED ( 0 2160 ) N ;
    - u_rddata_q SDFHx1_ASAP7_75t_R + PLACED ( 0 2430 ) FS ;
    - u_wrdata_en_q SDFHx1_ASAP7_75t_R + PLACED ( 0 2700 ) N ;
    - u_scan_out_1_buffer BUFx2_ASAP7_75t_SL + PLACED ( 1350 2700 ) N ;
    - u_idle_0 BUFx2_ASAP7_75t_L + PLACED ( 1620 2700 ) N ;
    - u_idle_1 BUFx2_ASAP7_75t_R + PLACED ( 1890 2700 ) N ;
    - u_idle_2 BUFx2_ASAP7_75t_R + PLACED ( 2160 2700 ) N ;
    - u_plain_q DFFHQNx1_ASAP7_75t_R + PLACED ( 0 2970 ) FS ;
END COMPONENTS
PINS 23 ;
    - clk_dfi + NET clk_dfi + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -84 ) ( 12 0 )
        + PLACED ( 405 3510 ) N ;
    - rst_dfi_n + NET rst_dfi_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -84 ) ( 12 0 )
        + PLACED ( 810 3510 ) N ;
    - dfi_rddata[0] + NET dfi_rddata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -84 ) ( 12 0 )
        + PLACED ( 1215 3510 ) N ;
    - dfi_wrcmd + NET dfi_wrcmd + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -84 ) ( 12 0 )
        + PLACED ( 1620 3510 ) N ;
    - dfi_wrdata_en + NET dfi_wrdata_en + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -12 -84 ) ( 12 0 )
        + PLACED ( 2025 3510 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + PLACED ( 128 0 ) N ;
    - rst_core_n + NET rst_core_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + PLACED ( 256 0 ) N ;
    - req_valid + NET req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + PLACED ( 384 0 ) N ;
    - cfg_ready + NET cfg_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + PLACED ( 512 0 ) N ;
    - rsp_ready + NET rsp_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + PLACED ( 639 0 ) N ;
    - scan_mode + NET scan_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + PLACED ( 767 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + PLACED ( 895 0 ) N ;
    - scan_cap_en[0] + NET scan_cap_en[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + PLACED ( 1023 0 ) N ;
    - scan_cap_en[1] + NET scan_cap_en[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + PLACED ( 1151 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + PLACED ( 1279 0 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + PLACED ( 1407 0 ) N ;
    - req_ready + NET req_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -12 0 ) ( 12 84 )
        + PLACED ( 1535 0 ) N ;
    - rsp_valid + NET rsp_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -12 0 ) ( 12 84 )
        + PLACED ( 1663 0 ) N ;
    - cmd_valid + NET cmd_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -12 0 ) ( 12 84 )
        + PLACED ( 1791 0 ) N ;
    - evt_valid + NET evt_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -12 0 ) ( 12 84 )
        + PLACED ( 1918 0 ) N ;
    - sts_busy + NET sts_busy + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -12 0 ) ( 12 84 )
        + PLACED ( 2046 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -12 0 ) ( 12 84 )
        + PLACED ( 2174 0 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -12 0 ) ( 12 84 )
        + PLACED ( 2302 0 ) N ;
END PINS
NETS 37 ;
    - clk_dfi ( PIN clk_dfi ) ( u_dfi_mux A1 ) + USE SIGNAL ;
    - rst_dfi_n ( PIN rst_dfi_n ) ( u_rst_dfi_sync_0 D ) + USE SIGNAL ;
    - dfi_rddata\[0\] ( PIN dfi_rddata[0] ) ( u_rddata_q D ) + USE SIGNAL ;
    - dfi_wrcmd ( PIN dfi_wrcmd ) ( u_wrdata_en_q D ) + USE SIGNAL ;
    - dfi_wrdata_en ( PIN dfi_wrdata_en ) ( u_wrdata_en_q QN ) ( u_scan_out_1_buffer A ) + USE SIGNAL ;
    - clk_core ( PIN clk_core ) ( u_core_gate CLK ) ( u_dfi_mux B1 ) + USE SIGNAL ;
    - rst_core_n ( PIN rst_core_n ) + USE SIGNAL ;
    - req_valid ( PIN req_valid ) ( u_req_valid_q D ) ( u_plain_q D ) + USE SIGNAL + ROUTED M3 ( 384 0 ) ( * 600 ) VIA23 NEW M2 ( 384 600 ) ( 784 * ) ;
    - cfg_ready ( PIN cfg_ready ) + USE SIGNAL ;
    - rsp_ready ( PIN rsp_ready ) + USE SIGNAL ;
    - scan_mode ( PIN scan_mode ) ( u_dfi_select_n A ) ( u_dfi_mux B2 ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_core_gate SE ) ( u_dfi_gate SE ) ( u_scan_en_buffer A ) ( u_req_valid_q SE ) ( u_rst_dfi_sync_0 SE ) ( u_rsp_valid_q SE ) ( u_wrlat_sync_0 SE ) ( u_wrlat_sync_1 SE ) ( u_rddata_q SE ) ( u_wrdata_en_q SE ) + USE SIGNAL ;
    - scan_cap_en\[0\] ( PIN scan_cap_en[0] ) ( u_core_gate ENA ) + USE SIGNAL ;
    - scan_cap_en\[1\] ( PIN scan_cap_en[1] ) ( u_dfi_gate ENA ) + USE SIGNAL ;
    - scan_in\[0\] ( PIN scan_in[0] ) ( u_req_valid_q SI ) + USE SIGNAL ;
    - scan_in\[1\] ( PIN scan_in[1] ) ( u_wrlat_sync_0 SI ) + USE SIGNAL ;
    - req_ready ( PIN req_ready ) ( u_idle_0 Y ) + USE SIGNAL ;
    - rsp_valid ( PIN rsp_valid ) ( u_rsp_valid_q QN ) ( u_cmd_valid_q D ) ( u_cmd_valid_q SI ) + USE SIGNAL ;
    - cmd_valid ( PIN cmd_valid ) ( u_cmd_valid_q QN ) ( u_scan_out_0_buffer A ) ( u_wrlat_sync_0 D ) + USE SIGNAL ;
    - evt_valid ( PIN evt_valid ) ( u_idle_1 Y ) + USE SIGNAL ;
    - sts_busy ( PIN sts_busy ) ( u_idle_2 Y ) + USE SIGNAL ;
    - scan_out\[0\] ( PIN scan_out[0] ) ( u_scan_out_0_buffer Y ) + USE SIGNAL ;
    - scan_out\[1\] ( PIN scan_out[1] ) ( u_scan_out_1_buffer Y ) + USE SIGNAL ;
    - core_clock ( u_core_gate GCLK ) ( u_req_valid_q CLK ) ( u_rst_dfi_sync_0 CLK ) ( u_rst_dfi_sync_1 CLK ) ( u_rsp_valid_q CLK ) ( u_cmd_valid_q CLK ) ( u_plain_q CLK ) + USE SIGNAL ;
    - dfi_select_n ( u_dfi_select_n Y ) ( u_dfi_mux A2 ) + USE SIGNAL ;
    - dfi_mux_clock ( u_dfi_mux Y ) ( u_dfi_gate CLK ) + USE SIGNAL ;
    - dfi_clock ( u_dfi_gate GCLK ) ( u_wrlat_sync_0 CLK ) ( u_wrlat_sync_1 CLK ) ( u_rddata_q CLK ) ( u_wrdata_en_q CLK ) + USE SIGNAL ;
    - scan_en_buffered ( u_scan_en_buffer Y ) ( u_rst_dfi_sync_1 SE ) ( u_cmd_valid_q SE ) + USE SIGNAL ;
    - zero ( u_tie_low L ) ( u_idle_0 A ) ( u_idle_1 A ) ( u_idle_2 A ) + USE SIGNAL ;
    - req_valid_n ( u_req_valid_q QN ) ( u_rst_dfi_sync_0 SI ) ( u_rsp_valid_q D ) + USE SIGNAL ;
    - rst_dfi_sync_0_n ( u_rst_dfi_sync_0 QN ) ( u_rst_dfi_sync_1 D ) ( u_rst_dfi_sync_1 SI ) + USE SIGNAL ;
    - rst_dfi_sync_1_n ( u_rst_dfi_sync_1 QN ) ( hold1 A ) + USE SIGNAL ;
    - hold_net_1 ( hold1 Y ) ( u_rsp_valid_q SI ) + USE SIGNAL ;
    - wrlat_sync_0_n ( u_wrlat_sync_0 QN ) ( u_wrlat_sync_1 D ) ( u_wrlat_sync_1 SI ) + USE SIGNAL ;
    - wrlat_sync_1_n ( u_wrlat_sync_1 QN ) ( u_rddata_q SI ) + USE SIGNAL ;
    - rddata_n ( u_rddata_q QN ) ( u_wrdata_en_q SI ) + USE SIGNAL ;
    - plain_n ( u_plain_q QN ) + USE SIGNAL ;
END NETS
END DESIGN
