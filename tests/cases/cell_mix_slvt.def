VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cell_mix_slvt ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 2160 ) ;
COMPONENTS 9 ;
- inverter0 INVx2_ASAP7_75t_SL ;
- inverter1 INVx2_ASAP7_75t_SL ;
- inverter2 INVx2_ASAP7_75t_SL ;
- buffer0 BUFx2_ASAP7_75t_R ;
- buffer1 BUFx2_ASAP7_75t_L ;
- tap0 TAPCELL_ASAP7_75t_SL ;
- fill0 FILLER_ASAP7_75t_R ;
- fill1 FILLER_ASAP7_75t_R ;
- decap0 DECAPx2_ASAP7_75t_R ;
END COMPONENTS
END DESIGN
