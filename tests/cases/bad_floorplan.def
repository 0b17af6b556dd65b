# ---------------------------------------------------------------
# bad_floorplan.def: floorplan that the floorplan check must refuse
# ---------------------------------------------------------------

# Planted faults: vec_q not mirrored, no keep-out round resp2,
# s_chip_tdata[0] over rxbuf1 instead of the chip opening, the VDD tap
# at 5W/10 moved 200 um east, and far too few cells for the outline.

# Planted scan faults: three chains where eight are required, chain 1
# cut after u_lane_1.acc_2, complete chains of three flops and one,
# chain 2 ending on a synchronizer's first stage, u_lane_1.acc_3 on no
# chain, and scan_out[2] on the north edge.

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cgjd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3533760 793800 ) ;
ROW ROW_1_1 CoreSite 4800 3780 N DO 7342 BY 1 STEP 480 0 ;
ROW ROW_208_1 CoreSite 4800 786240 FS DO 7342 BY 1 STEP 480 0 ;
COMPONENTS 33 ;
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
    - scan_in_buffer_0 sg13g2_buf_2 + PLACED ( 20160 317520 ) N ;
    - u_lane_0.acc_2 sg13g2_sdfrbpq_1 + PLACED ( 400000 207780 ) N ;
    - u_lane_0.acc_3 sg13g2_sdfrbpq_1 + PLACED ( 400000 211560 ) FS ;
    - hold_buffer_0 sg13g2_dlygate4sd3_1 + PLACED ( 420000 211560 ) FS ;
    - scan_lockup_0_0 sg13g2_dllrq_1 + PLACED ( 430000 211560 ) FS ;
    - u_ingress.count_1 sg13g2_sdfrbpq_1 + PLACED ( 100000 643780 ) FS ;
    - scan_out_buffer_0 sg13g2_buf_2 + PLACED ( 20160 321300 ) FS ;
    - u_lane_1.acc_1 sg13g2_sdfrbpq_1 + PLACED ( 1400000 203780 ) FS ;
    - u_lane_1.acc_2 sg13g2_sdfrbpq_1 + PLACED ( 1400000 207560 ) N ;
    - scan_out_tie_1 sg13g2_tielo + PLACED ( 20160 325080 ) N ;
    - scan_out_buffer_1 sg13g2_buf_2 + PLACED ( 22560 325080 ) N ;
    - u_ingress.u_chip_fifo.read_sync\[0\].u_sync.first_stage sg13g2_sdfrbpq_1 + PLACED ( 120000 640000 ) N ;
    - scan_out_buffer_2 sg13g2_buf_2 + PLACED ( 150000 640000 ) N ;
    - u_lane_1.acc_3 sg13g2_sdfrbpq_1 + PLACED ( 1400000 211340 ) FS ;
END COMPONENTS
PINS 15 ;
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
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( 0 -100 ) ( 500 100 )
        + PLACED ( 500 310000 ) E ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( 0 -100 ) ( 500 100 )
        + PLACED ( 500 313780 ) E ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( 0 -100 ) ( 500 100 )
        + PLACED ( 500 317560 ) E ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( 0 -100 ) ( 500 100 )
        + PLACED ( 500 321340 ) E ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( 0 -100 ) ( 500 100 )
        + PLACED ( 500 325120 ) E ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( 0 -100 ) ( 500 100 )
        + PLACED ( 500 328900 ) E ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( 0 -100 ) ( 500 100 )
        + PLACED ( 500 332680 ) E ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 0 ) ( 100 500 )
        + PLACED ( 150000 793300 ) S ;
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
NETS 17 ;
    - scan_in[0] ( PIN scan_in[0] ) ( scan_in_buffer_0 A ) + USE SIGNAL ;
    - scan_in_buffered_0 ( scan_in_buffer_0 X ) ( u_lane_0.acc_2 SCD ) + USE SIGNAL ;
    - u_lane_0.acc_2_q ( u_lane_0.acc_2 Q ) ( u_lane_0.acc_3 SCD ) ( u_egress.valid A ) + USE SIGNAL ;
    - u_lane_0.acc_3_q ( u_lane_0.acc_3 Q ) ( hold_buffer_0 A ) + USE SIGNAL ;
    - hold_buffer_0_x ( hold_buffer_0 X ) ( scan_lockup_0_0 D ) + USE SIGNAL ;
    - scan_lockup_0_0_q ( scan_lockup_0_0 Q ) ( u_ingress.count_1 SCD ) + USE SIGNAL ;
    - u_ingress.count_1_q ( u_ingress.count_1 Q ) ( scan_out_buffer_0 A ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( scan_out_buffer_0 X ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_lane_1.acc_1 SCD ) + USE SIGNAL ;
    - u_lane_1.acc_1_q ( u_lane_1.acc_1 Q ) ( u_lane_1.acc_2 SCD ) + USE SIGNAL ;
    - u_lane_1.acc_2_q ( u_lane_1.acc_2 Q ) ( u_egress.valid B ) + USE SIGNAL ;
    - scan_out_tie_1_lo ( scan_out_tie_1 L_LO ) ( scan_out_buffer_1 A ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( scan_out_buffer_1 X ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_ingress.u_chip_fifo.read_sync\[0\].u_sync.first_stage SCD ) + USE SIGNAL ;
    - first_stage_q ( u_ingress.u_chip_fifo.read_sync\[0\].u_sync.first_stage Q ) ( scan_out_buffer_2 A ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( scan_out_buffer_2 X ) + USE SIGNAL ;
    - u_lane_1.acc_3_q ( u_lane_1.acc_3 Q ) ( u_lane_1.acc_3 SCD ) + USE SIGNAL ;
END NETS
END DESIGN
