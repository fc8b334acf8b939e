VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN stage_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 8640 1080 ) ;
COMPONENTS 7 ;
- g_link\[0\].u_link_in.port_word\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- g_link\[0\].u_transform.t1_product\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 2160 0 ) N ;
- g_link\[0\].u_transform.t2_step\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 4320 0 ) N ;
- g_column\[0\].u_column.c1_row\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 6480 0 ) N ;
- g_column\[1\].u_column.request\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 0 540 ) FS ;
- product_buffer BUFx2_ASAP7_75t_R + PLACED ( 1620 540 ) FS ;
- row_buffer BUFx2_ASAP7_75t_R + PLACED ( 3240 540 ) FS ;
END COMPONENTS
PINS 3 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 0 540 ) N ;
- stub0_data\[0\] + NET stub0_data\[0\] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 0 1000 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 0 200 ) N ;
END PINS
NETS 6 ;
- clk ( PIN clk ) ( g_link\[0\].u_link_in.port_word\[0\]$_DFF_P_ CLK ) ( g_link\[0\].u_transform.t1_product\[0\]$_DFF_P_ CLK ) ( g_link\[0\].u_transform.t2_step\[0\]$_DFF_P_ CLK ) ( g_column\[0\].u_column.c1_row\[0\]$_DFF_P_ CLK ) ( g_column\[1\].u_column.request\[0\]$_DFF_P_ CLK ) ;
- stub0_data\[0\] ( PIN stub0_data\[0\] ) ( g_link\[0\].u_link_in.port_word\[0\]$_DFF_P_ D ) ;
- scan_en ( PIN scan_en ) ( g_link\[0\].u_link_in.port_word\[0\]$_DFF_P_ SE ) ( g_link\[0\].u_transform.t1_product\[0\]$_DFF_P_ SE ) ( g_link\[0\].u_transform.t2_step\[0\]$_DFF_P_ SE ) ( g_column\[0\].u_column.c1_row\[0\]$_DFF_P_ SE ) ( g_column\[1\].u_column.request\[0\]$_DFF_P_ SE ) ;
- port_word ( g_link\[0\].u_link_in.port_word\[0\]$_DFF_P_ QN ) ( product_buffer A ) ;
- product ( product_buffer Y ) ( g_link\[0\].u_transform.t1_product\[0\]$_DFF_P_ D ) ;
- step ( g_link\[0\].u_transform.t2_step\[0\]$_DFF_P_ QN ) ( row_buffer A ) ;
END NETS
END DESIGN
