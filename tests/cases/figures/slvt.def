# ============================================================================
# slvt.def : placed cells, two of three of them SLVT
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lmon_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 2700 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 100 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - slvt_0 INVx1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - slvt_1 INVx1_ASAP7_75t_SL + PLACED ( 216 0 ) N ;
    - rvt_0 INVx1_ASAP7_75t_R + PLACED ( 432 0 ) N ;
    - fill_0 FILLER_ASAP7_75t_R + PLACED ( 648 0 ) N ;
END COMPONENTS
END DESIGN
