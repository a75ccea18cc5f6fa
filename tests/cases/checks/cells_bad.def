# ----------------------------------------------------------------------------
# cells_bad.def : layout missing hold and Vt targets
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN uci_demux ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 5400 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 160 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 1080 1080 ) N ;
    - hold12 BUFx2_ASAP7_75t_R + PLACED ( 1296 1080 ) N ;
    - hold13 BUFx2_ASAP7_75t_R + PLACED ( 1674 1080 ) N ;
    - hold14 BUFx4_ASAP7_75t_SL + PLACED ( 2052 1080 ) N ;
    - u_core.state_q_0_ DFFHQNx1_ASAP7_75t_SL + PLACED ( 1296 1350 ) FS ;
    - _000101_ NAND2xp5_ASAP7_75t_SL + PLACED ( 2700 1350 ) FS ;
    - _000102_ INVx1_ASAP7_75t_L + PLACED ( 3024 1350 ) FS ;
    - FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 3240 1350 ) FS ;
END COMPONENTS
END DESIGN
