# floorplan
set target_utilization 0.58
set utilization_tolerance 0.04
set aspect_ratio 1.6
set core_margin 2.16
set macro_halo 1.08
set min_tapped_row 14.0
set min_pin_channel 4.32
set tap_distance 25
set tap_cell TAPCELL_ASAP7_75t_R

# layers
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set pin_layers {M4 M5}

# scan
set scan_chain_count 16
set scan_axi_chain 15

# placement
set place_density 0.66
set clone_max_sinks 24
# the scan link stitched after cloning is one more sink, and timing repair can
# split a sink gate later, so registers are cloned, and copies filled, only up
# to the limit less this margin
set clone_margin 3

# cells that the repairs must not pick
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*}

# power grid straps: width, spacing, pitch and offset in um
set rail_width 0.018
set m5_strap {0.12 0.072 2.7 0.3}
set m6_strap {0.288 0.096 5.4 0.513}
set m7_strap {0.288 1.6 10.8 2.528}
set m8_strap {1.8 1.0 5.6 1.0}
set macro_m5_strap {0.12 0.072 1.08 0.54}

# bumps on a 50 um pitch, VSS 25 um off VDD in both directions, with the block
# placed so that the first bump row and column lie a quarter pitch inside it
set bump_pitch 50.0
set bump_origin(VDD) 12.5
set bump_origin(VSS) 37.5

# M9 is limited to 2 um lines, so each bump column gets a bundle of lines;
# pdngen drops a line whose gap to the next is less than about its width
set m9_bundle_lines 5
set m9_line {1.8 3.9}
