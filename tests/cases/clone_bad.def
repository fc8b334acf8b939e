# a register of event control with 30 sinks through a buffer and an inverter, a clone
# that the record lacks, and a recorded clone that is gone
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clone_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 8000 540 ) ;
COMPONENTS 28 ;
- u_event_ctl.sync_count\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- g_link\[0\].u_transform.t2_step\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
- g_link\[1\].u_transform.t2_phi\[3\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 2160 0 ) N ;
- g_link\[1\].u_transform.t2_phi\[3\]$_DFF_P__clone1 SDFHx1_ASAP7_75t_R + PLACED ( 3240 0 ) N ;
- g_link\[2\].u_transform.t2_layer\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 4320 0 ) N ;
- g_link\[2\].u_transform.t2_layer\[0\]$_DFF_P__clone1 SDFHx1_ASAP7_75t_R + PLACED ( 5400 0 ) N ;
- fanout_buffer BUFx2_ASAP7_75t_R + PLACED ( 0 270 ) FS ;
- fanout_inverter INVx1_ASAP7_75t_R + PLACED ( 270 270 ) FS ;
- gate_0 NAND2x1_ASAP7_75t_R + PLACED ( 432 270 ) FS ;
- gate_1 NAND2x1_ASAP7_75t_R + PLACED ( 756 270 ) FS ;
- gate_2 NAND2x1_ASAP7_75t_R + PLACED ( 1080 270 ) FS ;
- gate_3 NAND2x1_ASAP7_75t_R + PLACED ( 1404 270 ) FS ;
- gate_4 NAND2x1_ASAP7_75t_R + PLACED ( 1728 270 ) FS ;
- gate_5 NAND2x1_ASAP7_75t_R + PLACED ( 2052 270 ) FS ;
- gate_6 NAND2x1_ASAP7_75t_R + PLACED ( 2376 270 ) FS ;
- gate_7 NAND2x1_ASAP7_75t_R + PLACED ( 2700 270 ) FS ;
- gate_8 NAND2x1_ASAP7_75t_R + PLACED ( 3024 270 ) FS ;
- gate_9 NAND2x1_ASAP7_75t_R + PLACED ( 3348 270 ) FS ;
- gate_10 NAND2x1_ASAP7_75t_R + PLACED ( 3672 270 ) FS ;
- gate_11 NAND2x1_ASAP7_75t_R + PLACED ( 3996 270 ) FS ;
- gate_12 NAND2x1_ASAP7_75t_R + PLACED ( 4320 270 ) FS ;
- gate_13 NAND2x1_ASAP7_75t_R + PLACED ( 4644 270 ) FS ;
- gate_14 NAND2x1_ASAP7_75t_R + PLACED ( 4968 270 ) FS ;
- gate_15 NAND2x1_ASAP7_75t_R + PLACED ( 5292 270 ) FS ;
- gate_16 NAND2x1_ASAP7_75t_R + PLACED ( 5616 270 ) FS ;
- gate_17 NAND2x1_ASAP7_75t_R + PLACED ( 5940 270 ) FS ;
- gate_18 NAND2x1_ASAP7_75t_R + PLACED ( 6264 270 ) FS ;
- gate_19 NAND2x1_ASAP7_75t_R + PLACED ( 6588 270 ) FS ;
END COMPONENTS
NETS 8 ;
- busy ( u_event_ctl.sync_count\[0\]$_DFF_P_ QN ) ( fanout_buffer A ) ( fanout_inverter A ) ( gate_0 A ) ( gate_1 A ) ( gate_2 A ) ( gate_3 A ) ( gate_4 A ) ( gate_5 A ) ( gate_6 A ) ( gate_7 A ) ( gate_8 A ) ( gate_9 A ) ;
- busy_buffered ( fanout_buffer Y ) ( gate_10 A ) ( gate_10 B ) ( gate_11 A ) ( gate_11 B ) ( gate_12 A ) ( gate_12 B ) ( gate_13 A ) ( gate_13 B ) ( gate_14 A ) ( gate_14 B ) ;
- busy_inverted ( fanout_inverter Y ) ( gate_0 B ) ( gate_1 B ) ( gate_2 B ) ( gate_3 B ) ( gate_4 B ) ( gate_5 B ) ( gate_6 B ) ( gate_7 B ) ( gate_8 B ) ( gate_9 B ) ;
- step ( g_link\[0\].u_transform.t2_step\[0\]$_DFF_P_ QN ) ( gate_15 A ) ( gate_15 B ) ;
- phi ( g_link\[1\].u_transform.t2_phi\[3\]$_DFF_P_ QN ) ( gate_16 A ) ( gate_16 B ) ;
- phi_copy ( g_link\[1\].u_transform.t2_phi\[3\]$_DFF_P__clone1 QN ) ( gate_17 A ) ( gate_17 B ) ;
- layer ( g_link\[2\].u_transform.t2_layer\[0\]$_DFF_P_ QN ) ( gate_18 A ) ( gate_18 B ) ;
- layer_copy ( g_link\[2\].u_transform.t2_layer\[0\]$_DFF_P__clone1 QN ) ( gate_19 A ) ( gate_19 B ) ;
END NETS
END DESIGN
