VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gusty_ceq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2681280 1912680 ) ;
COMPONENTS 16 ;
    - g_lane\[0\].u_lane.u_accumulator_im.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 1514880 173880 ) N ;
    - g_lane\[0\].u_lane.u_accumulator_re.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 828000 173880 ) N ;
    - g_lane\[0\].u_lane.u_applied.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 141120 173880 ) N ;
    - g_lane\[0\].u_lane.u_tracked.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 1365120 729540 ) FS ;
    - g_lane\[1\].u_lane.u_accumulator_im.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 1514880 396900 ) FS ;
    - g_lane\[1\].u_lane.u_accumulator_re.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 828000 396900 ) FS ;
    - g_lane\[1\].u_lane.u_applied.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 141120 396900 ) N ;
    - g_lane\[1\].u_lane.u_tracked.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 1782720 729540 ) FS ;
    - g_lane\[2\].u_lane.u_accumulator_im.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 1514880 1300320 ) N ;
    - g_lane\[2\].u_lane.u_accumulator_re.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 828000 1300320 ) N ;
    - g_lane\[2\].u_lane.u_applied.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 141120 1300320 ) N ;
    - g_lane\[2\].u_lane.u_tracked.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 1365120 1001700 ) N ;
    - g_lane\[3\].u_lane.u_accumulator_im.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 1514880 1523340 ) FS ;
    - g_lane\[3\].u_lane.u_accumulator_re.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 828000 1523340 ) FS ;
    - g_lane\[3\].u_lane.u_applied.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 141120 1523340 ) FS ;
    - g_lane\[3\].u_lane.u_tracked.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 1782720 1001700 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 975840 ) N ;
    - m_axis_eq_tvalid + NET m_axis_eq_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2680920 678240 ) N ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 603540 1912320 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1141980 360 ) N ;
END PINS
ROW ROW_0 CoreSite 20160 22680 N DO 5502 BY 1 STEP 480 0 ;
ROW ROW_457_4 CoreSite 2210400 1750140 FS DO 939 BY 1 STEP 480 0 ;
END DESIGN
