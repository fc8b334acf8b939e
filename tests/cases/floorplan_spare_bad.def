# the floorplan of floorplan_bad.def put right, checked as a routed layout, with
# spare flops beside its one chain: spare_g00_SDFHx1_0 is a spare as it should
# be, spare_g00_SDFHx1_1 is a spare whose output feeds a gate, and event_flag is
# a flop whose clock pin was tied high by mistake and which drives a port
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN htf_sector ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
ROW ROW_0 asap7sc7p5t 2160 37800 N DO 3600 BY 1 STEP 54 0 ;
COMPONENTS 20 ;
    - g_link\[0\].u_stub_ram.u_macro fakeregfile_128x64 + FIXED ( 10000 63120 ) N + HALO 1080 1080 1080 1080 ;
    - g_link\[1\].u_stub_ram.u_macro fakeregfile_128x64 + FIXED ( 18360 63120 ) FN + HALO 1080 1080 1080 1080 ;
    - g_link\[2\].u_stub_ram.u_macro fakeregfile_128x64 + FIXED ( 10000 3240 ) FS + HALO 1080 1080 1080 1080 ;
    - g_link\[3\].u_stub_ram.u_macro fakeregfile_128x64 + FIXED ( 18360 3240 ) S + HALO 1080 1080 1080 1080 ;
    - g_bank\[0\].u_bank_ram.u_macro fakeregfile_128x64 + FIXED ( 40000 63120 ) FN + HALO 1080 1080 1080 1080 ;
    - g_bank\[2\].u_bank_ram.u_macro fakeregfile_128x64 + FIXED ( 70000 63120 ) FN + HALO 1080 1080 1080 1080 ;
    - g_bank\[4\].u_bank_ram.u_macro fakeregfile_128x64 + FIXED ( 100000 63120 ) FN + HALO 1080 1080 1080 1080 ;
    - g_bank\[6\].u_bank_ram.u_macro fakeregfile_128x64 + FIXED ( 130000 63120 ) FN + HALO 1080 1080 1080 1080 ;
    - g_bank\[1\].u_bank_ram.u_macro fakeregfile_128x64 + FIXED ( 55000 3240 ) S + HALO 1080 1080 1080 1080 ;
    - g_bank\[3\].u_bank_ram.u_macro fakeregfile_128x64 + FIXED ( 85000 3240 ) S + HALO 1080 1080 1080 1080 ;
    - g_bank\[5\].u_bank_ram.u_macro fakeregfile_128x64 + FIXED ( 115000 3240 ) S + HALO 1080 1080 1080 1080 ;
    - u_cell BUFx2_ASAP7_75t_R + PLACED ( 39500 50000 ) N ;
    - f0 SDFHx1_ASAP7_75t_R + PLACED ( 60000 40500 ) N ;
    - f1 SDFHx1_ASAP7_75t_R + PLACED ( 62000 40500 ) N ;
    - spare_g00_TIELOx1_0 TIELOx1_ASAP7_75t_R + PLACED ( 90000 40500 ) N ;
    - spare_g00_SDFHx1_0 SDFHx1_ASAP7_75t_R + PLACED ( 90270 40500 ) N ;
    - spare_g00_SDFHx1_1 SDFHx1_ASAP7_75t_R + PLACED ( 91890 40500 ) N ;
    - reader_0 NAND2x1_ASAP7_75t_R + PLACED ( 93510 40500 ) N ;
    - tie_high TIEHIx1_ASAP7_75t_R + PLACED ( 120000 40500 ) N ;
    - event_flag SDFHx1_ASAP7_75t_R + PLACED ( 120270 40500 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 100000 99958 ) N ;
    - axi_clk + NET axi_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 80000 99958 ) N ;
    - trk_valid + NET trk_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 199958 50000 ) N ;
    - trk_data[0] + NET trk_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 199958 52000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 60000 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 61000 42 ) N ;
END PINS
NETS 10 ;
    - clk ( PIN clk ) ( f0 CLK ) ( f1 CLK ) + USE SIGNAL ;
    - axi_clk ( PIN axi_clk ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( f0 SI ) + USE SIGNAL ;
    - chain_0_1 ( f0 QN ) ( f1 SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( f1 QN ) + USE SIGNAL ;
    - trk_valid ( PIN trk_valid ) ( u_cell Y ) + USE SIGNAL ;
    - spare_g00_low ( spare_g00_TIELOx1_0 L ) ( spare_g00_SDFHx1_0 CLK ) ( spare_g00_SDFHx1_0 D ) ( spare_g00_SDFHx1_0 SE )
      ( spare_g00_SDFHx1_0 SI ) ( spare_g00_SDFHx1_1 CLK ) ( spare_g00_SDFHx1_1 D ) ( spare_g00_SDFHx1_1 SE )
      ( spare_g00_SDFHx1_1 SI ) + USE SIGNAL ;
    - spare_read ( spare_g00_SDFHx1_1 QN ) ( reader_0 A ) + USE SIGNAL ;
    - tie_high ( tie_high H ) ( event_flag CLK ) + USE SIGNAL ;
    - trk_data[0] ( PIN trk_data[0] ) ( event_flag QN ) + USE SIGNAL ;
END NETS
END DESIGN
