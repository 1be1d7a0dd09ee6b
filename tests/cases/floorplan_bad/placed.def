VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN iocaste_nct ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 347112 94500 ) ;
COMPONENTS 22 ;
    - u_core.u_block0.u_macro fakeram_256x128 + FIXED ( 7076 5130 ) N ;
    - u_core.u_block1.u_macro fakeram_256x128 + FIXED ( 27796 5130 ) N ;
    - u_core.u_block2.u_macro fakeram_256x128 + FIXED ( 48516 5130 ) N ;
    - u_core.u_block3.u_macro fakeram_256x128 + FIXED ( 69236 5130 ) N ;
    - u_core.u_block4.u_macro fakeram_256x128 + FIXED ( 89956 5130 ) N ;
    - u_core.u_block5.u_macro fakeram_256x128 + FIXED ( 110676 5130 ) N ;
    - u_core.u_block6.u_macro fakeram_256x128 + FIXED ( 131396 5130 ) N ;
    - u_core.u_block7.u_macro fakeram_256x128 + FIXED ( 152116 5130 ) N ;
    - u_core.u_block8.u_macro fakeram_256x128 + FIXED ( 172836 5130 ) N ;
    - u_core.u_queue.u_macro fakeram7_64x256 + FIXED ( 193556 5130 ) W ;
    - u_link.u_tags.u_macro fakeregfile_128x64 + FIXED ( 244356 5130 ) FN ;
    - u_lnk_occ.u_mode_mux.u_mux AO22x1_ASAP7_75t_R + PLACED ( 258716 60210 ) N ;
    - u_cor_occ.u_mode_mux.u_mux AO22x1_ASAP7_75t_R + PLACED ( 261716 60210 ) N ;
    - u_apb_clk_mux.u_mux AO22x1_ASAP7_75t_R + PLACED ( 264716 60210 ) N ;
    - u_chain0.stage_reg SDFHx1_ASAP7_75t_R + PLACED ( 258716 70200 ) N ;
    - u_chain1.stage_reg SDFHx1_ASAP7_75t_R + PLACED ( 260716 70200 ) N ;
    - u_chain2.stage_reg SDFHx1_ASAP7_75t_R + PLACED ( 262716 70200 ) N ;
    - u_chain3.stage_reg SDFHx1_ASAP7_75t_R + PLACED ( 264716 70200 ) N ;
    - u_chain4.stage_reg SDFHx1_ASAP7_75t_R + PLACED ( 266716 70200 ) N ;
    - u_chain5.stage_reg SDFHx1_ASAP7_75t_R + PLACED ( 268716 70200 ) N ;
    - u_chain6.stage_reg SDFHx1_ASAP7_75t_R + PLACED ( 270716 70200 ) N ;
    - u_chain7.stage_reg SDFHx1_ASAP7_75t_R + PLACED ( 272716 70200 ) N ;
END COMPONENTS
PINS 23 ;
    - lnk_clk + NET lnk_clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 200016 0 ) N ;
    - pcs_dn_valid + NET pcs_dn_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 210024 0 ) N ;
    - trc_ready + NET trc_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 150012 94500 ) N ;
    - trc_valid + NET trc_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 347112 47250 ) N ;
    - cor_clk + NET cor_clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 30240 ) N ;
    - apb_clk + NET apb_clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 35100 ) N ;
    - scan_clk + NET scan_clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 40230 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 50220 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 60210 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 51300 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 61290 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 52380 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 62370 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 53460 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 63450 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 54540 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 64530 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 55620 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 65610 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 56700 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 66690 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 57780 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 67770 ) N ;
END PINS
NETS 22 ;
    - lnk_clk ( PIN lnk_clk ) ( u_lnk_occ.u_mode_mux.u_mux A1 ) + USE CLOCK ;
    - cor_clk ( PIN cor_clk ) ( u_cor_occ.u_mode_mux.u_mux A1 ) + USE CLOCK ;
    - apb_clk ( PIN apb_clk ) ( u_apb_clk_mux.u_mux A1 ) + USE CLOCK ;
    - lnk_clk_out ( u_lnk_occ.u_mode_mux.u_mux Y ) ( u_chain0.stage_reg CLK ) ( u_chain1.stage_reg CLK ) ( u_chain2.stage_reg CLK ) ( u_chain3.stage_reg CLK ) + USE CLOCK ;
    - cor_clk_out ( u_cor_occ.u_mode_mux.u_mux Y ) ( u_chain4.stage_reg CLK ) ( u_chain5.stage_reg CLK ) ( u_chain6.stage_reg CLK ) + USE CLOCK ;
    - apb_clk_out ( u_apb_clk_mux.u_mux Y ) ( u_chain7.stage_reg CLK ) + USE CLOCK ;
    - scan_in\[0\] ( PIN scan_in[0] ) ( u_chain0.stage_reg SI ) + USE SIGNAL ;
    - scan_out\[0\] ( u_chain0.stage_reg QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in\[1\] ( PIN scan_in[1] ) ( u_chain1.stage_reg SI ) + USE SIGNAL ;
    - scan_out\[1\] ( u_chain1.stage_reg QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in\[2\] ( PIN scan_in[2] ) ( u_chain2.stage_reg SI ) + USE SIGNAL ;
    - scan_out\[2\] ( u_chain2.stage_reg QN ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in\[3\] ( PIN scan_in[3] ) ( u_chain3.stage_reg SI ) + USE SIGNAL ;
    - scan_out\[3\] ( u_chain3.stage_reg QN ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - scan_in\[4\] ( PIN scan_in[4] ) ( u_chain4.stage_reg SI ) + USE SIGNAL ;
    - scan_out\[4\] ( u_chain4.stage_reg QN ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - scan_in\[5\] ( PIN scan_in[5] ) ( u_chain5.stage_reg SI ) + USE SIGNAL ;
    - scan_out\[5\] ( u_chain5.stage_reg QN ) ( PIN scan_out[5] ) + USE SIGNAL ;
    - scan_in\[6\] ( PIN scan_in[6] ) ( u_chain6.stage_reg SI ) + USE SIGNAL ;
    - scan_out\[6\] ( u_chain6.stage_reg QN ) ( PIN scan_out[6] ) + USE SIGNAL ;
    - scan_in\[7\] ( PIN scan_in[7] ) ( u_chain7.stage_reg SI ) + USE SIGNAL ;
    - scan_out\[7\] ( u_chain7.stage_reg QN ) ( PIN scan_out[7] ) + USE SIGNAL ;
END NETS
END DESIGN
