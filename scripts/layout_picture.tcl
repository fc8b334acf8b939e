# highlights and labels exist only in the gui, which runs offscreen here
if {![gui::enabled]} {
  error "layout picture: highlights need openroad -gui (with QT_QPA_PLATFORM=offscreen)"
}

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# units by module path, each with its highlight group and that group's colour
set units {
  link    0 #00ff00 {^g_link\[\d+\]\.}                                "link and transform"
  column  1 #ffff00 {^g_column\[\d+\]\.}                              "columns"
  bank    2 #00ffff {^g_bank\[\d+\]\.}                                "bank queues"
  readout 3 #ff00ff {^u_readout\.}                                    "readout"
  control 4 #ff0000 {^u_(axi_slave|csr|event_ctl|\w+_reset_sync|\w+_status_sync)\.} \
    "control (AXI slave, CSR, event control, reset)"
  spare   7 #0000ff {^spare_g\d+_}                                   "spare cells (release 1.2)"
}

# With PICTURE_TAKEN set, a spare cell whose output drives a pin is drawn as taken
# by a change, and the others as free spares.
set show_taken [expr {[info exists ::env(PICTURE_TAKEN)] && $::env(PICTURE_TAKEN) ne ""}]
if {$show_taken} {
  set units [lreplace $units end-4 end spare 7 #0000ff {^spare_g\d+_} "free spare cells" \
    taken 7 #ff8000 {^spare_g\d+_} "spare cells taken by the change of $::env(PICTURE_TAKEN) (+)"]
}

proc spare_is_taken {inst} {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
      return 1
    }
  }
  return 0
}

# Synthesis keeps the module path in register names only, so every other logic
# cell takes the unit of the first register that it feeds.
set queue {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  foreach {unit group color pattern title} $units {
    if {[regexp $pattern $name]} {
      if {$show_taken && $unit eq "spare" && [spare_is_taken $inst]} {
        set unit taken
      }
      set unit_of($inst) $unit
      lappend queue $inst
      break
    }
  }
}
set named [llength $queue]
for {set index 0} {$index < [llength $queue]} {incr index} {
  set inst [lindex $queue $index]
  # a spare, taken or free, passes no colour to the cells that drive it
  if {$unit_of($inst) in {spare taken}} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SE SI}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set source [$driver getInst]
    if {[info exists unit_of($source)] || [[$source getMaster] isBlock]} {
      continue
    }
    set unit_of($source) $unit_of($inst)
    lappend queue $source
  }
}
puts "picture: [llength $queue] cells coloured, $named of them by name"
if {$show_taken} {
  set taken 0
  foreach inst [array names unit_of] {
    if {$unit_of($inst) eq "taken"} {
      incr taken
    }
  }
  puts "picture: $taken spare cells drawn as taken"
  set kinds {}
  foreach inst [array names unit_of] {
    if {$unit_of($inst) eq "taken"} {
      dict incr kinds [[$inst getMaster] getName]
    }
  }
  puts "picture: taken by kind: $kinds"
}

foreach {unit group color pattern title} $units {
  set group_of($unit) $group
}
foreach inst [array names unit_of] {
  gui::highlight_inst [$inst getName] $group_of($unit_of($inst))
}
set logic_cells 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [[$inst getMaster] getType] eq "CORE"} {
    incr logic_cells
  }
}
puts "picture: [expr {$logic_cells - [llength $queue]}] cells on clock, scan and other nets that reach no register are not drawn"

# palette of the picture: black, white, two greys, and each unit's colour at three quarters and three eighths,
# which is about how the highlight fill is drawn on black
set palette {000000 ffffff 505052 8f8f93}
# (a 16-colour picture: with taken spares shown, the two spare kinds get the first shade alone)
foreach {unit group color pattern title} $units {
  scan [string range $color 1 end] %2x%2x%2x red green blue
  set shares {0.75 0.375}
  if {$show_taken && $unit eq "spare"} {
    set shares {0.75}
  } elseif {$show_taken && $unit eq "taken"} {
    # drawn as a mark in full colour, since no highlight group has it
    set shares {1.0}
  }
  foreach share $shares {
    lappend palette [format %02x%02x%02x [expr {int($red * $share)}] [expr {int($green * $share)}] \
      [expr {int($blue * $share)}]]
  }
}
set colors [open $::env(PICTURE_PNG).colors w]
puts $colors [join $palette ,]
close $colors

# register files, each named inside its outline
set units_per_micron [$block getDefUnits]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^g_bank\[(\d+)\]} $name -> number]} {
    set label "B$number"
  } elseif {[regexp {^g_link\[(\d+)\]} $name -> number]} {
    set label "S$number"
  } else {
    set label $name
  }
  set box [$inst getBBox]
  gui::add_label [expr {([$box xMin] + [$box xMax]) / 2.0 / $units_per_micron}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $units_per_micron}] $label center white 11
}

# a mark on each taken spare, over the blue of its group
if {$show_taken} {
  foreach inst [array names unit_of] {
    if {$unit_of($inst) ne "taken"} {
      continue
    }
    set box [$inst getBBox]
    gui::add_label [expr {([$box xMin] + [$box xMax]) / 2.0 / $units_per_micron}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $units_per_micron}] "+" center #ff8000 10
  }
}

# legend under the core, two entries a line
set die [$block getDieArea]
set width [expr {[$die xMax] / double($units_per_micron)}]
set height [expr {[$die yMax] / double($units_per_micron)}]
set line_pitch 5.5
set line 0
foreach {unit group color pattern title} $units {
  set y [expr {-4.0 - ($line / 2) * $line_pitch}]
  gui::add_label [expr {($line % 2) * $width / 2.0}] $y $title "left center" $color 12
  incr line
}
set y [expr {-4.0 - (($line + 1) / 2) * $line_pitch}]
gui::add_label 0.0 $y "B0 to B15: bank register files, S0 to S3: stub stores (fakeregfile_128x64)" \
  "left center" white 12
set y [expr {$y - $line_pitch}]
gui::add_label 0.0 $y "data flow: stubs enter at the west edge, track candidates leave at the east edge" \
  "left center" white 12
set bottom [expr {$y - 3.5}]

# cells and macros only, without the power grid and rows, in um per pixel
set resolution 0.1
if {[info exists ::env(PICTURE_RESOLUTION)]} {
  set resolution $::env(PICTURE_RESOLUTION)
}
save_image -resolution $resolution -area [list -1.0 $bottom [expr {$width + 1.0}] [expr {$height + 1.0}]] \
  -display_option {Layers/* false} \
  -display_option {Nets/* false} \
  -display_option {Instances/Physical/* false} \
  -display_option {Instances/StdCells/* false} \
  -display_option {{Misc/Scale bar} true} \
  $::env(PICTURE_PNG)
