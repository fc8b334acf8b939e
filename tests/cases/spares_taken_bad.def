# two spare groups after a change that took six of their cells, with one design
# chain from scan_in[0] through u_reg_0 and spare_g00_SDFHx1_0; the unused input
# of spare_g00_NOR2x1_0 is on the tie of g01, spare_g01_NAND2x1_0 has its B input
# on no net, and spare_g01_SDFHx1_0 has its scan input left on the tie of its group
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spares_taken_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 81000 27000 ) ;
COMPONENTS 38 ;
- spare_g00_SDFHx1_0 SDFHx1_ASAP7_75t_L + PLACED ( 6000 8100 ) N ;
- spare_g00_SDFHx1_1 SDFHx1_ASAP7_75t_L + PLACED ( 7404 8100 ) N ;
- spare_g00_INVx2_0 INVx2_ASAP7_75t_L + PLACED ( 8808 8100 ) N ;
- spare_g00_INVx2_1 INVx2_ASAP7_75t_L + PLACED ( 9078 8100 ) N ;
- spare_g00_BUFx4_0 BUFx4_ASAP7_75t_L + PLACED ( 9348 8100 ) N ;
- spare_g00_HB1xp67_0 HB1xp67_ASAP7_75t_L + PLACED ( 9780 8100 ) N ;
- spare_g00_NAND2x1_0 NAND2x1_ASAP7_75t_L + PLACED ( 10050 8100 ) N ;
- spare_g00_NAND2x1_1 NAND2x1_ASAP7_75t_L + PLACED ( 10428 8100 ) N ;
- spare_g00_NOR2x1_0 NOR2x1_ASAP7_75t_L + PLACED ( 10806 8100 ) N ;
- spare_g00_NOR2x1_1 NOR2x1_ASAP7_75t_L + PLACED ( 11184 8100 ) N ;
- spare_g00_AOI22x1_0 AOI22x1_ASAP7_75t_L + PLACED ( 6000 8370 ) FS ;
- spare_g00_OAI22x1_0 OAI22x1_ASAP7_75t_L + PLACED ( 6594 8370 ) FS ;
- spare_g00_AO221x1_0 AO221x1_ASAP7_75t_L + PLACED ( 7188 8370 ) FS ;
- spare_g00_XOR2x1_0 XOR2x1_ASAP7_75t_L + PLACED ( 7782 8370 ) FS ;
- spare_g00_TIELOx1_0 TIELOx1_ASAP7_75t_L + PLACED ( 8484 8370 ) FS ;
- spare_g00_TIEHIx1_0 TIEHIx1_ASAP7_75t_L + PLACED ( 8700 8370 ) FS ;
- spare_g01_SDFHx1_0 SDFHx1_ASAP7_75t_L + PLACED ( 24000 17010 ) FS ;
- spare_g01_SDFHx1_1 SDFHx1_ASAP7_75t_L + PLACED ( 25404 17010 ) FS ;
- spare_g01_INVx2_0 INVx2_ASAP7_75t_L + PLACED ( 26808 17010 ) FS ;
- spare_g01_INVx2_1 INVx2_ASAP7_75t_L + PLACED ( 27078 17010 ) FS ;
- spare_g01_BUFx4_0 BUFx4_ASAP7_75t_L + PLACED ( 27348 17010 ) FS ;
- spare_g01_HB1xp67_0 HB1xp67_ASAP7_75t_L + PLACED ( 27780 17010 ) FS ;
- spare_g01_NAND2x1_0 NAND2x1_ASAP7_75t_L + PLACED ( 28050 17010 ) FS ;
- spare_g01_NAND2x1_1 NAND2x1_ASAP7_75t_L + PLACED ( 28428 17010 ) FS ;
- spare_g01_NOR2x1_0 NOR2x1_ASAP7_75t_L + PLACED ( 28806 17010 ) FS ;
- spare_g01_NOR2x1_1 NOR2x1_ASAP7_75t_L + PLACED ( 29184 17010 ) FS ;
- spare_g01_AOI22x1_0 AOI22x1_ASAP7_75t_L + PLACED ( 24000 17280 ) N ;
- spare_g01_OAI22x1_0 OAI22x1_ASAP7_75t_L + PLACED ( 24594 17280 ) N ;
- spare_g01_AO221x1_0 AO221x1_ASAP7_75t_L + PLACED ( 25188 17280 ) N ;
- spare_g01_XOR2x1_0 XOR2x1_ASAP7_75t_L + PLACED ( 25782 17280 ) N ;
- spare_g01_TIELOx1_0 TIELOx1_ASAP7_75t_L + PLACED ( 26484 17280 ) N ;
- spare_g01_TIEHIx1_0 TIEHIx1_ASAP7_75t_L + PLACED ( 26700 17280 ) N ;
- u_reg_0 SDFHx1_ASAP7_75t_R + PLACED ( 3000 8100 ) N ;
- clkbuf_0 BUFx4_ASAP7_75t_R + PLACED ( 14000 13500 ) N ;
- u_count_0 NAND2x1_ASAP7_75t_R + PLACED ( 30000 20250 ) N ;
- u_far_0 INVx2_ASAP7_75t_R + PLACED ( 63000 21870 ) FS ;
- FILLER_0 FILLERxp5_ASAP7_75t_R + PLACED ( 79920 0 ) N ;
- TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 79920 26730 ) FS ;
END COMPONENTS
PINS 7 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 0 13500 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 0 12000 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 0 10500 ) N ;
- stub0_valid + NET data_in + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 0 9000 ) N ;
- scan_out[0] + NET scan_tail + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 81000 10500 ) N ;
- trk_valid + NET copy_out + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 81000 13500 ) N ;
- trk_data[0] + NET count_out + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 81000 16500 ) N ;
END PINS
NETS 17 ;
- spare_g00_low ( spare_g00_TIELOx1_0 L )
  ( spare_g00_SDFHx1_1 CLK ) ( spare_g00_SDFHx1_1 D ) ( spare_g00_SDFHx1_1 SE ) ( spare_g00_SDFHx1_1 SI )
  ( spare_g00_INVx2_1 A ) ( spare_g00_BUFx4_0 A ) ( spare_g00_NOR2x1_1 A ) ( spare_g00_NOR2x1_1 B )
  ( spare_g00_XOR2x1_0 A ) ( spare_g00_XOR2x1_0 B ) ;
- spare_g00_high ( spare_g00_TIEHIx1_0 H )
  ( spare_g00_NAND2x1_0 A ) ( spare_g00_NAND2x1_0 B ) ( spare_g00_NAND2x1_1 A ) ( spare_g00_NAND2x1_1 B )
  ( spare_g00_AOI22x1_0 A1 ) ( spare_g00_AOI22x1_0 A2 ) ( spare_g00_AOI22x1_0 B1 ) ( spare_g00_AOI22x1_0 B2 )
  ( spare_g00_OAI22x1_0 A1 ) ( spare_g00_OAI22x1_0 A2 ) ( spare_g00_OAI22x1_0 B1 ) ( spare_g00_OAI22x1_0 B2 )
  ( spare_g00_AO221x1_0 A1 ) ( spare_g00_AO221x1_0 A2 ) ( spare_g00_AO221x1_0 B1 ) ( spare_g00_AO221x1_0 B2 )
  ( spare_g00_AO221x1_0 C ) ;
- spare_g01_low ( spare_g01_TIELOx1_0 L ) ( spare_g01_SDFHx1_0 SI ) ( spare_g00_NOR2x1_0 B )
  ( spare_g01_SDFHx1_1 CLK ) ( spare_g01_SDFHx1_1 D ) ( spare_g01_SDFHx1_1 SE ) ( spare_g01_SDFHx1_1 SI )
  ( spare_g01_INVx2_0 A ) ( spare_g01_INVx2_1 A ) ( spare_g01_BUFx4_0 A ) ( spare_g01_NOR2x1_0 A )
  ( spare_g01_NOR2x1_0 B ) ( spare_g01_NOR2x1_1 A ) ( spare_g01_NOR2x1_1 B ) ( spare_g01_XOR2x1_0 A )
  ( spare_g01_XOR2x1_0 B ) ;
- spare_g01_high ( spare_g01_TIEHIx1_0 H )
  ( spare_g01_HB1xp67_0 A ) ( spare_g01_NAND2x1_1 A ) ( spare_g01_NAND2x1_1 B ) ( spare_g01_AOI22x1_0 A1 )
  ( spare_g01_AOI22x1_0 A2 ) ( spare_g01_AOI22x1_0 B1 ) ( spare_g01_AOI22x1_0 B2 ) ( spare_g01_OAI22x1_0 A1 )
  ( spare_g01_OAI22x1_0 A2 ) ( spare_g01_OAI22x1_0 B1 ) ( spare_g01_OAI22x1_0 B2 ) ( spare_g01_AO221x1_0 A1 )
  ( spare_g01_AO221x1_0 A2 ) ( spare_g01_AO221x1_0 B1 ) ( spare_g01_AO221x1_0 B2 ) ( spare_g01_AO221x1_0 C ) ;
- clk ( PIN clk ) ( clkbuf_0 A ) ;
- clknet_0 ( clkbuf_0 Y ) ( u_reg_0 CLK ) ( spare_g00_SDFHx1_0 CLK ) ( spare_g01_SDFHx1_0 CLK ) ;
- scan_en ( PIN scan_en ) ( u_reg_0 SE ) ( spare_g00_SDFHx1_0 SE ) ( spare_g01_SDFHx1_0 SE ) ;
- scan_in[0] ( PIN scan_in[0] ) ( u_reg_0 SI ) ;
- data_in ( PIN stub0_valid ) ( u_reg_0 D ) ( u_count_0 B ) ;
- reg_q ( u_reg_0 QN ) ( spare_g00_SDFHx1_0 SI ) ( spare_g00_NOR2x1_0 A ) ;
- copy_next ( spare_g00_NOR2x1_0 Y ) ( spare_g00_SDFHx1_0 D ) ;
- copy_q ( spare_g00_SDFHx1_0 QN ) ( spare_g00_HB1xp67_0 A ) ( spare_g00_INVx2_0 A ) ;
- scan_tail ( spare_g00_HB1xp67_0 Y ) ( PIN scan_out[0] ) ;
- copy_out ( spare_g00_INVx2_0 Y ) ( spare_g01_NAND2x1_0 A ) ( PIN trk_valid ) ;
- nand_out ( spare_g01_NAND2x1_0 Y ) ( spare_g01_SDFHx1_0 D ) ;
- flag_q ( spare_g01_SDFHx1_0 QN ) ( u_count_0 A ) ;
- count_out ( u_count_0 Y ) ( u_far_0 A ) ( PIN trk_data[0] ) ;
END NETS
END DESIGN
