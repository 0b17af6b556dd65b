# ---------------------------------------------------------------
# bad_floorplan.def: floorplan that the floorplan check must refuse
# ---------------------------------------------------------------

# Planted faults: vec_q not mirrored, no keep-out round resp2,
# s_chip_tdata[0] over rxbuf1 instead of the chip opening, the VDD tap
# at 5W/10 moved 200 um east, and far too few cells for the outline.

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cgjd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3533760 793800 ) ;
ROW ROW_1_1 CoreSite 4800 3780 N DO 7342 BY 1 STEP 480 0 ;
ROW ROW_208_1 CoreSite 4800 786240 FS DO 7342 BY 1 STEP 480 0 ;
COMPONENTS 19 ;
    - vec_x.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 167040 3780 ) FS ;
    - vec_p.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 972000 3780 ) FS ;
    - vec_q.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 1776960 3780 ) N ;
    - vec_r.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 2581440 3780 ) FS ;
    - resp1.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 317760 483840 ) N ;
    - resp2.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 754560 483840 ) N ;
    - chprod0.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 1191360 483840 ) N ;
    - chprod1.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 1995840 483840 ) N ;
    - resp3.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 2800320 483840 ) N ;
    - rxbuf0.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 263520 671240 ) N ;
    - rxbuf1.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 880320 671240 ) N ;
    - rxbuf2.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 1497120 671240 ) N ;
    - rxbuf3.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 2113920 671240 ) N ;
    - resp0.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 2979360 671240 ) N ;
    - u_lane_0.acc_0 sg13g2_dfrbpq_1 + PLACED ( 400000 200000 ) N ;
    - u_lane_0.acc_1 sg13g2_dfrbpq_1 + PLACED ( 400000 203780 ) FS ;
    - u_lane_1.acc_0 sg13g2_dfrbpq_1 + PLACED ( 1400000 200000 ) N ;
    - u_ingress.count_0 sg13g2_dfrbpq_1 + PLACED ( 100000 640000 ) N ;
    - u_egress.valid sg13g2_nand2_1 + PLACED ( 100000 100000 ) N ;
END COMPONENTS
PINS 7 ;
    - s_chip_tdata[0] + NET s_chip_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 0 ) ( 100 500 )
        + PLACED ( 1000080 793300 ) S ;
    - s_resp_tdata[0] + NET s_resp_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 0 ) ( 100 500 )
        + PLACED ( 2800080 793300 ) S ;
    - m_sym_tdata[0] + NET m_sym_tdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 0 ) ( 100 500 )
        + PLACED ( 120000 500 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER Metal3 ( 0 -100 ) ( 500 100 )
        + PLACED ( 500 300000 ) E ;
    - clk_chip + NET clk_chip + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER Metal3 ( 0 -100 ) ( 500 100 )
        + PLACED ( 500 640000 ) E ;
    - VDD + NET VDD + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -1100 -5000 ) ( 1100 5000 )
        + FIXED ( 354020 396900 ) N
      + PORT
        + LAYER TopMetal1 ( -1100 -5000 ) ( 1100 5000 )
        + FIXED ( 1058810 396900 ) N
      + PORT
        + LAYER TopMetal1 ( -1100 -5000 ) ( 1100 5000 )
        + FIXED ( 1963600 396900 ) N
      + PORT
        + LAYER TopMetal1 ( -1100 -5000 ) ( 1100 5000 )
        + FIXED ( 2468390 396900 ) N
      + PORT
        + LAYER TopMetal1 ( -1100 -5000 ) ( 1100 5000 )
        + FIXED ( 3173180 396900 ) N ;
    - VSS + NET VSS + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal1 ( -1100 -5000 ) ( 1100 5000 )
        + FIXED ( 358220 396900 ) N
      + PORT
        + LAYER TopMetal1 ( -1100 -5000 ) ( 1100 5000 )
        + FIXED ( 1063010 396900 ) N
      + PORT
        + LAYER TopMetal1 ( -1100 -5000 ) ( 1100 5000 )
        + FIXED ( 1767800 396900 ) N
      + PORT
        + LAYER TopMetal1 ( -1100 -5000 ) ( 1100 5000 )
        + FIXED ( 2472590 396900 ) N
      + PORT
        + LAYER TopMetal1 ( -1100 -5000 ) ( 1100 5000 )
        + FIXED ( 3177380 396900 ) N ;
END PINS
BLOCKAGES 13 ;
    - PLACEMENT RECT ( 157040 3780 ) ( 961520 142560 ) ;
    - PLACEMENT RECT ( 962000 3780 ) ( 1766480 142560 ) ;
    - PLACEMENT RECT ( 1766960 3780 ) ( 2571440 142560 ) ;
    - PLACEMENT RECT ( 2571440 3780 ) ( 3375920 142560 ) ;
    - PLACEMENT RECT ( 307760 463840 ) ( 744400 612620 ) ;
    - PLACEMENT RECT ( 1181360 463840 ) ( 1985840 612620 ) ;
    - PLACEMENT RECT ( 1985840 463840 ) ( 2790320 612620 ) ;
    - PLACEMENT RECT ( 2790320 463840 ) ( 3226960 612620 ) ;
    - PLACEMENT RECT ( 253520 651240 ) ( 870000 790020 ) ;
    - PLACEMENT RECT ( 870320 651240 ) ( 1486800 790020 ) ;
    - PLACEMENT RECT ( 1487120 651240 ) ( 2103600 790020 ) ;
    - PLACEMENT RECT ( 2103920 651240 ) ( 2720400 790020 ) ;
    - PLACEMENT RECT ( 2969360 651240 ) ( 3406000 790020 ) ;
END BLOCKAGES
END DESIGN
