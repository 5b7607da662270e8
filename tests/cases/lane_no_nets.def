# Written by tests/cases/make_cases.py; edit that script, not this file.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ecc_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2268 3510 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 42 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 42 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 42 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 42 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 1080 N DO 42 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 0 1350 FS DO 42 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 0 1620 N DO 42 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 0 1890 FS DO 42 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 0 2160 N DO 42 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 0 2430 FS DO 42 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 0 2700 N DO 42 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 0 2970 FS DO 42 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 0 3240 N DO 42 BY 1 STEP 54 0 ;
TRACKS X 18 DO 63 STEP 36 LAYER M1 ;
TRACKS Y 18 DO 97 STEP 36 LAYER M1 ;
TRACKS X 18 DO 63 STEP 36 LAYER M2 ;
TRACKS Y 18 DO 97 STEP 36 LAYER M2 ;
TRACKS X 18 DO 63 STEP 36 LAYER M3 ;
TRACKS Y 18 DO 97 STEP 36 LAYER M3 ;
TRACKS X 18 DO 47 STEP 48 LAYER M4 ;
TRACKS Y 18 DO 73 STEP 48 LAYER M4 ;
TRACKS X 18 DO 47 STEP 48 LAYER M5 ;
TRACKS Y 18 DO 73 STEP 48 LAYER M5 ;
TRACKS X 18 DO 35 STEP 64 LAYER M6 ;
TRACKS Y 18 DO 54 STEP 64 LAYER M6 ;
TRACKS X 18 DO 35 STEP 64 LAYER M7 ;
TRACKS Y 18 DO 54 STEP 64 LAYER M7 ;
COMPONENTS 23 ;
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
    - u_idle_2 BUFx2_ASAP7_75t_R + PLACED ( 0 2970 ) FS ;
END COMPONENTS
PINS 23 ;
    - clk_dfi + NET clk_dfi + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -84 ) ( 12 0 )
        + PLACED ( 378 3510 ) N ;
    - rst_dfi_n + NET rst_dfi_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -84 ) ( 12 0 )
        + PLACED ( 756 3510 ) N ;
    - dfi_rddata[0] + NET dfi_rddata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -84 ) ( 12 0 )
        + PLACED ( 1134 3510 ) N ;
    - dfi_wrcmd + NET dfi_wrcmd + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -84 ) ( 12 0 )
        + PLACED ( 1512 3510 ) N ;
    - dfi_wrdata_en + NET dfi_wrdata_en + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -12 -84 ) ( 12 0 )
        + PLACED ( 1890 3510 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + PLACED ( 119 0 ) N ;
    - rst_core_n + NET rst_core_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + PLACED ( 239 0 ) N ;
    - req_valid + NET req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + PLACED ( 358 0 ) N ;
    - cfg_ready + NET cfg_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + PLACED ( 477 0 ) N ;
    - rsp_ready + NET rsp_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + PLACED ( 597 0 ) N ;
    - scan_mode + NET scan_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + PLACED ( 716 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + PLACED ( 836 0 ) N ;
    - scan_cap_en[0] + NET scan_cap_en[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + PLACED ( 955 0 ) N ;
    - scan_cap_en[1] + NET scan_cap_en[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + PLACED ( 1074 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + PLACED ( 1194 0 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + PLACED ( 1313 0 ) N ;
    - req_ready + NET req_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -12 0 ) ( 12 84 )
        + PLACED ( 1432 0 ) N ;
    - rsp_valid + NET rsp_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -12 0 ) ( 12 84 )
        + PLACED ( 1552 0 ) N ;
    - cmd_valid + NET cmd_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -12 0 ) ( 12 84 )
        + PLACED ( 1671 0 ) N ;
    - evt_valid + NET evt_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -12 0 ) ( 12 84 )
        + PLACED ( 1791 0 ) N ;
    - sts_busy + NET sts_busy + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -12 0 ) ( 12 84 )
        + PLACED ( 1910 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -12 0 ) ( 12 84 )
        + PLACED ( 2029 0 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -12 0 ) ( 12 84 )
        + PLACED ( 2149 0 ) N ;
END PINS
END DESIGN
