# two rows of 30 sites, filled to 77% with half of the cells in SLVT
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cells_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1620 540 ) ;
ROW ROW_0 asap7sc7p5t 0 0 FS DO 30 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 N DO 30 BY 1 STEP 54 0 ;
COMPONENTS 17 ;
- tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) FS ;
- buffer_0 BUFx2_ASAP7_75t_SL + PLACED ( 108 0 ) FS ;
- buffer_1 BUFx2_ASAP7_75t_SL + PLACED ( 378 0 ) FS ;
- inverter_0 INVx1_ASAP7_75t_SL + PLACED ( 648 0 ) FS ;
- nand_0 NAND2x1_ASAP7_75t_R + PLACED ( 810 0 ) FS ;
- inverter_1 INVx1_ASAP7_75t_L + PLACED ( 1134 0 ) FS ;
- inverter_2 INVx1_ASAP7_75t_SL + PLACED ( 1296 0 ) FS ;
- tap_1 TAPCELL_ASAP7_75t_R + FIXED ( 0 270 ) N ;
- nand_1 NAND2x1_ASAP7_75t_R + PLACED ( 108 270 ) N ;
- inverter_3 INVx1_ASAP7_75t_SL + PLACED ( 432 270 ) N ;
- buffer_2 BUFx2_ASAP7_75t_L + PLACED ( 594 270 ) N ;
- inverter_4 INVx1_ASAP7_75t_R + PLACED ( 864 270 ) N ;
- fill_0 FILLERxp5_ASAP7_75t_R + PLACED ( 1026 270 ) N ;
- fill_1 FILLERxp5_ASAP7_75t_R + PLACED ( 1080 270 ) N ;
- fill_2 FILLERxp5_ASAP7_75t_R + PLACED ( 1134 270 ) N ;
- fill_3 FILLERxp5_ASAP7_75t_R + PLACED ( 1188 270 ) N ;
- fill_4 FILLERxp5_ASAP7_75t_R + PLACED ( 1242 270 ) N ;
END COMPONENTS
END DESIGN
