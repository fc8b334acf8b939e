# clk reaches two flops straight from its pin and a third through six buffers,
# axi_clk reaches no register, and one flop has a floating clock pin
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 54000 27000 ) ;
COMPONENTS 10 ;
- near_0 SDFHx1_ASAP7_75t_R + PLACED ( 2160 2700 ) N ;
- near_1 SDFHx1_ASAP7_75t_R + PLACED ( 4320 2700 ) N ;
- branch_0 BUFx2_ASAP7_75t_R + PLACED ( 8640 5400 ) N ;
- branch_1 BUFx2_ASAP7_75t_R + PLACED ( 15120 8100 ) N ;
- branch_2 BUFx2_ASAP7_75t_R + PLACED ( 21600 10800 ) N ;
- branch_3 BUFx2_ASAP7_75t_R + PLACED ( 28080 13500 ) N ;
- branch_4 BUFx2_ASAP7_75t_R + PLACED ( 34560 16200 ) N ;
- branch_5 BUFx2_ASAP7_75t_R + PLACED ( 41040 18900 ) N ;
- far_0 SDFHx1_ASAP7_75t_R + PLACED ( 47520 21600 ) N ;
- idle_0 SDFHx1_ASAP7_75t_R + PLACED ( 2160 5400 ) N ;
END COMPONENTS
PINS 2 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 1080 0 ) N ;
- axi_clk + NET axi_clk + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 2160 0 ) N ;
END PINS
NETS 8 ;
- clk ( PIN clk ) ( near_0 CLK ) ( near_1 CLK ) ( branch_0 A ) ;
- branch_net_0 ( branch_0 Y ) ( branch_1 A ) ;
- branch_net_1 ( branch_1 Y ) ( branch_2 A ) ;
- branch_net_2 ( branch_2 Y ) ( branch_3 A ) ;
- branch_net_3 ( branch_3 Y ) ( branch_4 A ) ;
- branch_net_4 ( branch_4 Y ) ( branch_5 A ) ;
- branch_net_5 ( branch_5 Y ) ( far_0 CLK ) ;
- axi_clk ( PIN axi_clk ) ;
END NETS
END DESIGN
