source [file join [file dirname [info script]] setup.tcl]

read_db [file join $layout_dir 1_floorplan.odb]

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid, with the block's supply pins on the M9 straps
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
lassign $m5_strap width spacing pitch offset
add_pdn_stripe -grid core -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
lassign $m6_strap width spacing pitch offset
add_pdn_stripe -grid core -layer M6 -width $width -spacing $spacing -pitch $pitch -offset $offset
lassign $m8_strap width spacing pitch offset
add_pdn_stripe -grid core -layer M8 -width $width -spacing $spacing -pitch $pitch -offset $offset

# M9 line bundles under the bump columns; pdngen places a strap's centre at
# the offset from the core's edge, but refuses one whose offset and width pass
# the core's width, so such lines are dropped
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
lassign $m9_line line_width line_pitch
foreach net {VDD VSS} {
  for {set column $bump_origin($net)} {$column < $die_width} {set column [expr {$column + $bump_pitch}]} {
    for {set line 0} {$line < $m9_bundle_lines} {incr line} {
      set centre [expr {$column + ($line - ($m9_bundle_lines - 1) / 2.0) * $line_pitch}]
      if {$centre - $line_width / 2 < $core_left || $centre + $line_width > $core_right} {
        continue
      }
      add_pdn_stripe -grid core -layer M9 -width $line_width -pitch [expr {2 * $die_width}] \
        -offset [expr {$centre - $core_left}] -nets $net
    }
  }
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# a plain via stack from M6 to M8 leaves the M8 straps unconnected, so M7
# carries straps of its own; the default cut pitches break the V6 and V8
# spacing rules
# M7 straps are as wide as M6 so that pdngen takes the kit's bar vias between
# them, and the M7 to M8 cuts are at twice their pitch, because the DRC deck
# flags every square V6 and V7 cut that is narrower than the strap above it
lassign $m7_strap width spacing pitch offset
add_pdn_stripe -grid core -layer M7 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.156 0.156}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# register file grids: M5 straps across the macros' M4 strips
set macro_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [lsearch -exact $macro_cells [$master getName]] < 0} {
    lappend macro_cells [$master getName]
  }
}
define_pdn_grid -name macros -macro -cells $macro_cells -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
lassign $macro_m5_strap width spacing pitch offset
add_pdn_stripe -grid macros -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# every bump column must have a line centred on it
foreach net {VDD VSS} {
  set centres {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
  for {set column $bump_origin($net)} {$column < $die_width} {set column [expr {$column + $bump_pitch}]} {
    if {[lsearch -exact $centres [expr {round($column * $dbu)}]] < 0} {
      error "no M9 line of $net is centred on the bump column at $column um (line centres [lsort -integer $centres])"
    }
  }
}

foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage 2_pdn
