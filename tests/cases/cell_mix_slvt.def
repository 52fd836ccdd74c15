# ============================================================================
# cell_mix_slvt.def    Placed row with half of its cells SLVT
# ============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cell_mix_slvt ;
UNITS DISTANCE MICRONS 1000 ;

DIEAREA ( 0 0 ) ( 5400 540 ) ;

ROW row_0 asap7sc7p5t 0 0 N DO 100 BY 1 STEP 54 0 ;
ROW row_1 asap7sc7p5t 0 270 FS DO 100 BY 1 STEP 54 0 ;

COMPONENTS 6 ;
- tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- inverter_0 INVx1_ASAP7_75t_SL + PLACED ( 540 0 ) N ;
- inverter_1 INVx1_ASAP7_75t_SL + PLACED ( 1080 0 ) N ;
- buffer_0 BUFx2_ASAP7_75t_L + PLACED ( 1620 0 ) N ;
- nand_0 NAND2x1_ASAP7_75t_R + PLACED ( 540 270 ) FS ;
- filler_0 FILLER_ASAP7_75t_R + PLACED ( 2700 270 ) FS ;
END COMPONENTS

END DESIGN
