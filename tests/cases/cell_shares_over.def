VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cell_shares_over ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 8 ;
- hold1 HB4xp67_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- hold2 HB4xp67_ASAP7_75t_R + PLACED ( 1000 0 ) N ;
- late_fix BUFx2_ASAP7_75t_SL + PLACED ( 2000 0 ) N ;
- gate_a NAND2x1_ASAP7_75t_SL + PLACED ( 3000 0 ) N ;
- gate_b NOR2x1_ASAP7_75t_SL + PLACED ( 4000 0 ) N ;
- flop SDFHx1_ASAP7_75t_L + PLACED ( 0 270 ) N ;
- tap TAPCELL_ASAP7_75t_L + PLACED ( 5000 0 ) N ;
- fill FILLER_ASAP7_75t_L + PLACED ( 6000 0 ) N ;
END COMPONENTS
END DESIGN
