# both clocks reach their flops with a source latency that meets the limits;
# spare_g00_SDFHx1_0 is a spare as it should be, spare_g00_SDFHx1_1 is a spare
# whose output feeds a gate, and event_flag is a design flop whose clock pin
# was tied high by mistake and which drives a port
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_spare_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 54000 27000 ) ;
COMPONENTS 9 ;
- link_0 SDFHx1_ASAP7_75t_R + PLACED ( 2160 2700 ) N ;
- link_1 SDFHx1_ASAP7_75t_R + PLACED ( 4320 2700 ) N ;
- csr_0 SDFHx1_ASAP7_75t_R + PLACED ( 2160 5400 ) N ;
- spare_g00_TIELOx1_0 TIELOx1_ASAP7_75t_R + PLACED ( 21600 13500 ) N ;
- spare_g00_SDFHx1_0 SDFHx1_ASAP7_75t_R + PLACED ( 22680 13500 ) N ;
- spare_g00_SDFHx1_1 SDFHx1_ASAP7_75t_R + PLACED ( 22680 13770 ) N ;
- reader_0 NAND2x1_ASAP7_75t_R + PLACED ( 25920 13500 ) N ;
- tie_high TIEHIx1_ASAP7_75t_R + PLACED ( 32400 13500 ) N ;
- event_flag SDFHx1_ASAP7_75t_R + PLACED ( 33480 13500 ) N ;
END COMPONENTS
PINS 3 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 1080 0 ) N ;
- axi_clk + NET axi_clk + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 2160 0 ) N ;
- trk_valid + NET trk_valid + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 53000 0 ) N ;
END PINS
NETS 7 ;
- clk ( PIN clk ) ( link_0 CLK ) ( link_1 CLK ) ;
- axi_clk ( PIN axi_clk ) ( csr_0 CLK ) ;
- link_q ( link_0 QN ) ( link_1 D ) ;
- spare_g00_low ( spare_g00_TIELOx1_0 L ) ( spare_g00_SDFHx1_0 CLK ) ( spare_g00_SDFHx1_0 D ) ( spare_g00_SDFHx1_0 SE )
  ( spare_g00_SDFHx1_0 SI ) ( spare_g00_SDFHx1_1 CLK ) ( spare_g00_SDFHx1_1 D ) ( spare_g00_SDFHx1_1 SE ) ( spare_g00_SDFHx1_1 SI ) ;
- spare_read ( spare_g00_SDFHx1_1 QN ) ( reader_0 A ) ;
- tie_high ( tie_high H ) ( event_flag CLK ) ;
- trk_valid ( PIN trk_valid ) ( event_flag QN ) ;
END NETS
END DESIGN
