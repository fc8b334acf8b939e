source [file join [file dirname [info script]] setup.tcl]

foreach lef $lef_files {
  read_lef $lef
}
read_libraries
read_verilog $::env(NETLIST)
link_design htf_sector
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# macros by role
set stub_stores {}
set banks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [plain_name [$inst getName]]
  if {[regexp {g_link\[(\d+)\][./]u_stub_ram} $name -> index]} {
    lappend stub_stores [list $index $inst]
  } elseif {[regexp {g_bank\[(\d+)\][./]u_bank_ram} $name -> index]} {
    lappend banks [list $index $inst]
  } else {
    error "macro $name belongs to no bank or stub store"
  }
}
set stub_stores [lsort -integer -index 0 $stub_stores]
set banks [lsort -integer -index 0 $banks]
set bank_count [llength $banks]
set column_count [expr {2 * $bank_count}]
if {[llength $stub_stores] != 4 || $bank_count < 7} {
  error "expected 4 stub stores and at least 7 banks, found [llength $stub_stores] and $bank_count"
}
puts "floorplan: $bank_count banks, $column_count columns, 4 stub stores"

# cell area as it will be once every flop has its scan twin
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
set west_area 0.0
set east_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
    if {$master eq "NULL"} {
      error "scan twin $twin is not in the libraries"
    }
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  set name [plain_name [$inst getName]]
  if {[string match {g_link\[*\].u_link_in.*} $name] || [string match {g_link\[*\].u_transform.*} $name]} {
    set west_area [expr {$west_area + $area}]
  } elseif {[string match {u_readout.*} $name]} {
    set east_area [expr {$east_area + $area}]
  }
}

# core size
set macro_master [[lindex $banks 0 1] getMaster]
set macro_width [$macro_master getWidth]
set macro_height [$macro_master getHeight]
set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
set core_width_um [expr {sqrt($core_area * $aspect_ratio)}]
set core_height_um [expr {$core_area / $core_width_um}]
foreach lib [$db getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [$site getWidth]
set row_height [$site getHeight]
set core_width [expr {round($core_width_um * $dbu / $site_width) * $site_width}]

# the macro pins land on M4 tracks only for some row counts and core offsets,
# so search near the target for a pair that puts both macro rows on track
set m4_offset {}
set tracks_file [open $platform/openRoad/make_tracks.tcl]
foreach line [split [read $tracks_file] "\n"] {
  if {[regexp {^make_tracks M4 .*-y_offset ([0-9.]+) -y_pitch ([0-9.]+)} $line -> offset pitch]} {
    set m4_offset [expr {round($offset * $dbu)}]
    set m4_pitch [expr {round($pitch * $dbu)}]
  }
}
close $tracks_file
if {$m4_offset eq ""} {
  error "no M4 tracks in the platform's track file"
}
set pin_centre {}
foreach mterm [$macro_master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "M4"} {
        set pin_centre [expr {([$box yMin] + [$box yMax]) / 2}]
        break
      }
    }
  }
  if {$pin_centre ne ""} {
    break
  }
}
proc on_m4_track {y} {
  return [expr {($y - $::m4_offset) % $::m4_pitch == 0}]
}
set target_rows [expr {round($core_height_um * $dbu / $row_height)}]
set margin [expr {round($core_margin * $dbu)}]
set first_bottom [expr {(($margin + $row_height - 1) / $row_height) * $row_height}]
set best {}
for {set delta 0} {$delta <= 16 && $best eq ""} {incr delta} {
  foreach rows [list [expr {$target_rows + $delta}] [expr {$target_rows - $delta}]] {
    for {set bottom $first_bottom} {$bottom < $first_bottom + 8 * $row_height} {incr bottom $row_height} {
      set top [expr {$bottom + $rows * $row_height}]
      set north_pin [expr {$top - $macro_height + $pin_centre}]
      set south_pin [expr {$bottom + $macro_height - $pin_centre}]
      if {[on_m4_track $north_pin] && [on_m4_track $south_pin]} {
        set best [list $rows $bottom]
        break
      }
    }
    if {$best ne ""} {
      break
    }
  }
}
if {$best eq ""} {
  error "no row count puts the macro pins on M4 tracks"
}
lassign $best rows core_bottom
set core_height [expr {$rows * $row_height}]
set core_left $margin
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + $core_bottom + $margin}]
set core_top [expr {$core_bottom + $core_height}]
set core_right [expr {$core_left + $core_width}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {double($die_width) / $dbu}] [expr {double($die_height) / $dbu}]] \
  -core_area [list [expr {double($core_left) / $dbu}] [expr {double($core_bottom) / $dbu}] \
                   [expr {double($core_right) / $dbu}] [expr {double($core_top) / $dbu}]]
source $platform/openRoad/make_tracks.tcl

# bands: link units and transforms west, readout east, columns between
set band_density [expr {$target_utilization * $core_height / double($dbu)}]
set west_width [expr {max(round($west_area / $band_density * $dbu / $site_width), round(ceil($min_pin_channel * $dbu / $site_width))) * $site_width}]
set east_width [expr {round($east_area / $band_density * $dbu / $site_width) * $site_width}]
set halo [expr {round($macro_halo * $dbu)}]
set channel [expr {round($min_pin_channel * $dbu)}]
set stub_x [expr {$core_left + $west_width}]
set columns_left [expr {$stub_x + 2 * $macro_width + $channel}]
set columns_right [expr {$core_right - $east_width}]
set column_pitch [expr {double($columns_right - $columns_left) / $column_count}]
set min_row [expr {$min_tapped_row * $dbu + 2 * $halo}]
if {4 * $column_pitch - $macro_width >= $min_row} {
  set bank_layout single
} else {
  set bank_layout paired
}
puts [format "floorplan: column pitch %.3f um, %s banks, macro pitch %.3f um" \
  [expr {$column_pitch / $dbu}] $bank_layout \
  [expr {($bank_layout eq "single" ? 4 : 8) * $column_pitch / $dbu}]]

# pin edge towards the logic served: the first stub store of a row faces the
# link units, the second one and single banks face east, and paired banks
# stand back to back
set macro_orientation {
  north west R0
  north east MY
  south west MX
  south east R180
}
proc orientation_of {row side} {
  foreach {table_row table_side orientation} $::macro_orientation {
    if {$table_row eq $row && $table_side eq $side} {
      return $orientation
    }
  }
  error "no orientation for $row $side"
}

# macro places: {instance x row side}
set places {}
foreach {row first_stub} {north 0 south 2} {
  lappend places [list [lindex $stub_stores $first_stub 1] $stub_x $row west]
  lappend places [list [lindex $stub_stores [expr {$first_stub + 1}] 1] [expr {$stub_x + $macro_width}] $row east]
}
foreach entry $banks {
  lassign $entry index inst
  set row [expr {$index % 2 == 0 ? "north" : "south"}]
  set centre [expr {$columns_left + (2 * $index + 1) * $column_pitch}]
  set partner [expr {($index % 4 < 2) ? $index + 2 : $index - 2}]
  if {$bank_layout eq "single" || $partner >= $bank_count} {
    lappend places [list $inst [expr {round($centre - $macro_width / 2.0)}] $row east]
  } else {
    set pair_centre [expr {round($columns_left + (8 * ($index / 4) + ($index % 2 ? 5 : 3)) * $column_pitch)}]
    if {$index % 4 < 2} {
      lappend places [list $inst [expr {$pair_centre - $macro_width}] $row west]
    } else {
      lappend places [list $inst $pair_centre $row east]
    }
  }
}

foreach place $places {
  lassign $place inst x row side
  set y [expr {$row eq "north" ? $core_top - $macro_height : $core_bottom}]
  place_macro -macro_name [$inst getName] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -orientation [orientation_of $row $side] -exact
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $halo $halo $halo $halo
}

# a channel too narrow for tapped rows carries pin escapes only, so it is blocked
foreach row {north south} {
  set spans {}
  foreach place $places {
    lassign $place inst x place_row
    if {$place_row eq $row} {
      set box [$inst getBBox]
      lappend spans [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
  }
  set spans [lsort -integer -index 0 $spans]
  for {set i 1} {$i < [llength $spans]} {incr i} {
    lassign [lindex $spans [expr {$i - 1}]] -> left_edge y_low y_high
    set right_edge [lindex $spans $i 0]
    set gap [expr {$right_edge - $left_edge}]
    if {$gap > 0 && $gap < $min_row} {
      create_blockage -region [list [expr {double($left_edge) / $dbu}] [expr {double($y_low - $halo) / $dbu}] \
                                    [expr {double($right_edge) / $dbu}] [expr {double($y_high + $halo) / $dbu}]]
    }
  }
}

# rows, end caps and taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $min_tapped_row

# pins by edge
set die_width_um [expr {double($die_width) / $dbu}]
set axi_begin [expr {double($stub_x) / $dbu}]
set axi_end [expr {0.48 * $die_width_um}]
set clock_begin [expr {0.48 * $die_width_um}]
set clock_end [expr {0.56 * $die_width_um}]
set pin_groups [list \
  left   *                         {stub*} \
  right  *                         {trk_*} \
  top    $axi_begin-$axi_end       {s_axi_* axi_clk axi_rst_n} \
  top    $clock_begin-$clock_end   {clk rst_n} \
  bottom *                         {scan_en test_mode} \
]

# scan ports in pairs, one under each strip that a clk chain takes, and the
# axi_clk pair under the AXI pins
set strip [expr {double($core_width) / ($scan_chain_count - 1) / $dbu}]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  if {$chain == $scan_axi_chain} {
    set x [expr {($axi_begin + $axi_end) / 2 + 0.25 * $strip}]
  } else {
    set x [expr {double($core_left) / $dbu + ($chain < $scan_axi_chain ? $chain : $chain - 1) * $strip + 0.5 * $strip}]
  }
  place_pin -pin_name "scan_in\[$chain\]" -layer [lindex $pin_layers 1] -location [list [expr {$x - 0.48}] 0] -force_to_die_boundary
  place_pin -pin_name "scan_out\[$chain\]" -layer [lindex $pin_layers 1] -location [list [expr {$x + 0.48}] 0] -force_to_die_boundary
}
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [string match scan_in* [$bterm getName]] || [string match scan_out* [$bterm getName]]} {
    continue
  }
  lappend unplaced [$bterm getName]
}
foreach {edge span patterns} $pin_groups {
  set names {}
  foreach name $unplaced {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  foreach name $names {
    set unplaced [lsearch -all -inline -exact -not $unplaced $name]
  }
  set_io_pin_constraint -pin_names $names -region $edge:$span
}
if {[llength $unplaced] > 0} {
  error "ports without a planned edge: $unplaced"
}
place_pins -hor_layers [lindex $pin_layers 0] -ver_layers [lindex $pin_layers 1]

set figures [open [file join $layout_dir floorplan.txt] w]
foreach {key value} [list \
  core_llx_um [expr {double($core_left) / $dbu}] \
  core_lly_um [expr {double($core_bottom) / $dbu}] \
  core_urx_um [expr {double($core_right) / $dbu}] \
  core_ury_um [expr {double($core_top) / $dbu}] \
  die_width_um [expr {double($die_width) / $dbu}] \
  die_height_um [expr {double($die_height) / $dbu}] \
  core_width_um [expr {double($core_width) / $dbu}] \
  core_height_um [expr {double($core_height) / $dbu}] \
  scan_cell_area_um2 $cell_area \
  macro_area_um2 $macro_area \
  utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height / double($dbu) / $dbu)}] \
  columns $column_count \
  banks $bank_count \
  west_band_um [expr {double($west_width) / $dbu}] \
  east_band_um [expr {double($east_width) / $dbu}] \
  column_pitch_um [expr {$column_pitch / $dbu}] \
  bank_layout $bank_layout \
  macro_pitch_um [expr {($bank_layout eq "single" ? 4 : 8) * $column_pitch / $dbu}] \
] {
  puts $figures [format "%-20s %s" $key $value]
}
close $figures

save_stage 1_floorplan
