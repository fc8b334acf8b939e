# three spare groups with the mix of every group, of which g02 was taken out
# but for its ties and inverters, so that u_far_0 and u_far_1 lie beyond the reach;
# g00 holds a third flop whose output feeds u_count_0, and the hold buffer of
# g01 stands 10 um off its group
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spares_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 81000 27000 ) ;
COMPONENTS 44 ;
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
- spare_g00_SDFHx1_2 SDFHx1_ASAP7_75t_L + PLACED ( 8916 8370 ) FS ;
- spare_g01_SDFHx1_0 SDFHx1_ASAP7_75t_L + PLACED ( 24000 17010 ) FS ;
- spare_g01_SDFHx1_1 SDFHx1_ASAP7_75t_L + PLACED ( 25404 17010 ) FS ;
- spare_g01_INVx2_0 INVx2_ASAP7_75t_L + PLACED ( 26808 17010 ) FS ;
- spare_g01_INVx2_1 INVx2_ASAP7_75t_L + PLACED ( 27078 17010 ) FS ;
- spare_g01_BUFx4_0 BUFx4_ASAP7_75t_L + PLACED ( 27348 17010 ) FS ;
- spare_g01_HB1xp67_0 HB1xp67_ASAP7_75t_L + PLACED ( 38040 17010 ) FS ;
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
- spare_g02_INVx2_0 INVx2_ASAP7_75t_L + PLACED ( 60000 8100 ) N ;
- spare_g02_INVx2_1 INVx2_ASAP7_75t_L + PLACED ( 60270 8100 ) N ;
- spare_g02_TIELOx1_0 TIELOx1_ASAP7_75t_L + PLACED ( 60540 8100 ) N ;
- spare_g02_TIEHIx1_0 TIEHIx1_ASAP7_75t_L + PLACED ( 60756 8100 ) N ;
- u_count_0 NAND2x1_ASAP7_75t_R + PLACED ( 12000 20250 ) N ;
- u_count_1 INVx2_ASAP7_75t_R + PLACED ( 40500 4050 ) N ;
- u_far_0 INVx2_ASAP7_75t_R + PLACED ( 63000 21870 ) FS ;
- u_far_1 BUFx2_ASAP7_75t_R + PLACED ( 57000 13500 ) N ;
- FILLER_0 FILLERxp5_ASAP7_75t_R + PLACED ( 79920 0 ) N ;
- TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 79920 26730 ) FS ;
- DECAP_0 DECAPx1_ASAP7_75t_R + PLACED ( 79380 26460 ) N ;
END COMPONENTS
PINS 1 ;
- trk_valid + NET count_out + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 81000 13500 ) N ;
END PINS
NETS 8 ;
- spare_g00_low ( spare_g00_TIELOx1_0 L ) ( spare_g00_SDFHx1_0 CLK ) ( spare_g00_SDFHx1_0 D ) ( spare_g00_SDFHx1_0 SE )
  ( spare_g00_SDFHx1_0 SI ) ( spare_g00_SDFHx1_1 CLK ) ( spare_g00_SDFHx1_1 D ) ( spare_g00_SDFHx1_1 SE )
  ( spare_g00_SDFHx1_1 SI ) ( spare_g00_INVx2_0 A ) ( spare_g00_INVx2_1 A ) ( spare_g00_BUFx4_0 A )
  ( spare_g00_NOR2x1_0 A ) ( spare_g00_NOR2x1_0 B ) ( spare_g00_NOR2x1_1 A ) ( spare_g00_NOR2x1_1 B )
  ( spare_g00_XOR2x1_0 A ) ( spare_g00_XOR2x1_0 B ) ( spare_g00_SDFHx1_2 CLK ) ( spare_g00_SDFHx1_2 D )
  ( spare_g00_SDFHx1_2 SE ) ( spare_g00_SDFHx1_2 SI ) ;
- spare_g00_high ( spare_g00_TIEHIx1_0 H ) ( spare_g00_HB1xp67_0 A ) ( spare_g00_NAND2x1_0 A ) ( spare_g00_NAND2x1_0 B )
  ( spare_g00_NAND2x1_1 A ) ( spare_g00_NAND2x1_1 B ) ( spare_g00_AOI22x1_0 A1 ) ( spare_g00_AOI22x1_0 A2 )
  ( spare_g00_AOI22x1_0 B1 ) ( spare_g00_AOI22x1_0 B2 ) ( spare_g00_OAI22x1_0 A1 ) ( spare_g00_OAI22x1_0 A2 )
  ( spare_g00_OAI22x1_0 B1 ) ( spare_g00_OAI22x1_0 B2 ) ( spare_g00_AO221x1_0 A1 ) ( spare_g00_AO221x1_0 A2 )
  ( spare_g00_AO221x1_0 B1 ) ( spare_g00_AO221x1_0 B2 ) ( spare_g00_AO221x1_0 C ) ;
- spare_g01_low ( spare_g01_TIELOx1_0 L ) ( spare_g01_SDFHx1_0 CLK ) ( spare_g01_SDFHx1_0 D ) ( spare_g01_SDFHx1_0 SE )
  ( spare_g01_SDFHx1_0 SI ) ( spare_g01_SDFHx1_1 CLK ) ( spare_g01_SDFHx1_1 D ) ( spare_g01_SDFHx1_1 SE )
  ( spare_g01_SDFHx1_1 SI ) ( spare_g01_INVx2_0 A ) ( spare_g01_INVx2_1 A ) ( spare_g01_BUFx4_0 A )
  ( spare_g01_NOR2x1_0 A ) ( spare_g01_NOR2x1_0 B ) ( spare_g01_NOR2x1_1 A ) ( spare_g01_NOR2x1_1 B )
  ( spare_g01_XOR2x1_0 A ) ( spare_g01_XOR2x1_0 B ) ;
- spare_g01_high ( spare_g01_TIEHIx1_0 H ) ( spare_g01_HB1xp67_0 A ) ( spare_g01_NAND2x1_0 A ) ( spare_g01_NAND2x1_0 B )
  ( spare_g01_NAND2x1_1 A ) ( spare_g01_NAND2x1_1 B ) ( spare_g01_AOI22x1_0 A1 ) ( spare_g01_AOI22x1_0 A2 )
  ( spare_g01_AOI22x1_0 B1 ) ( spare_g01_AOI22x1_0 B2 ) ( spare_g01_OAI22x1_0 A1 ) ( spare_g01_OAI22x1_0 A2 )
  ( spare_g01_OAI22x1_0 B1 ) ( spare_g01_OAI22x1_0 B2 ) ( spare_g01_AO221x1_0 A1 ) ( spare_g01_AO221x1_0 A2 )
  ( spare_g01_AO221x1_0 B1 ) ( spare_g01_AO221x1_0 B2 ) ( spare_g01_AO221x1_0 C ) ;
- spare_g02_low ( spare_g02_TIELOx1_0 L ) ( spare_g02_INVx2_0 A ) ( spare_g02_INVx2_1 A ) ;
- spare_g02_high ( spare_g02_TIEHIx1_0 H ) ;
- spare_read ( spare_g00_SDFHx1_2 QN ) ( u_count_0 A ) ;
- count_out ( u_count_0 Y ) ( u_count_1 A ) ( PIN trk_valid ) ;
END NETS
END DESIGN
