# spare groups: placement in free sites near grid points, ties, and the
# procedures by which a change takes a spare

proc read_spare_mix {file_name} {
  set mix {}
  set file [open $file_name]
  foreach line [split [read $file] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[llength $line] != 4 || ![string is integer [lindex $line 1]]} {
      error "spare: unreadable line in $file_name: $line"
    }
    lappend mix $line
  }
  close $file
  return $mix
}

proc um {value} {
  return [expr {round($value * $::units)}]
}

# blocked spans of each row: cells, register files with their halo, blockages
proc row_occupancy {halo} {
  set ::site_rows {}
  array unset ::rows_at
  foreach row [$::block getRows] {
    set box [$row getBBox]
    set entry [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
    lappend ::site_rows $entry
    lappend ::rows_at([$box yMin]) $entry
  }
  set ::row_height [[[lindex [$::block getRows] 0] getSite] getHeight]
  set ::row_base [[$::block getCoreArea] yMin]
  array unset ::occupied
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
      continue
    }
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]]} {
      continue
    }
    set box [$inst getBBox]
    set grow [expr {[$master isBlock] ? [um $halo] : 0}]
    block_span [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
      [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]
  }
  foreach blockage [$::block getBlockages] {
    set box [$blockage getBBox]
    block_span [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

proc block_span {x0 y0 x1 y1} {
  set first [expr {$::row_base + (($y0 - $::row_base) / $::row_height) * $::row_height}]
  for {set y $first} {$y < $y1} {incr y $::row_height} {
    if {$y + $::row_height <= $y0 || ![info exists ::rows_at($y)]} {
      continue
    }
    foreach row $::rows_at($y) {
      lassign $row row_y xmin xmax
      if {$x1 > $xmin && $x0 < $xmax} {
        lappend ::occupied($y,$xmin) [list $x0 $x1]
      }
    }
  }
}

# nearest free place of the given width in a row to x, or nothing
proc free_place {row width x} {
  lassign $row y xmin xmax orient site
  set spans {}
  if {[info exists ::occupied($y,$xmin)]} {
    set spans [lsort -integer -index 0 $::occupied($y,$xmin)]
  }
  set best {}
  set start $xmin
  foreach span [concat $spans [list [list $xmax $xmax]]] {
    lassign $span x0 x1
    set gap_start [expr {$xmin + (($start - $xmin + $site - 1) / $site) * $site}]
    set gap_end [expr {min($x0, $xmax)}]
    if {$gap_end - $gap_start >= $width} {
      set want [expr {$x - $width / 2}]
      set want [expr {max($gap_start, min($want, $gap_end - $width))}]
      set want [expr {$xmin + (($want - $xmin) / $site) * $site}]
      if {$want < $gap_start} {
        incr want $site
      }
      if {$want + $width <= $gap_end} {
        set gap [expr {abs($want + $width / 2 - $x)}]
        if {$best eq {} || $gap < [lindex $best 0]} {
          set best [list $gap $want]
        }
      }
    }
    set start [expr {max($start, $x1)}]
  }
  return $best
}

# a cell goes to the free place nearest to the point, rows weighed as their distance
proc place_near {inst x y} {
  set width [[$inst getMaster] getWidth]
  set best {}
  foreach row $::site_rows {
    set row_y [lindex $row 0]
    set dy [expr {abs($row_y + $::row_height / 2 - $y)}]
    if {$dy > [um $::spare_search]} {
      continue
    }
    if {[lindex $row 1] > $x + [um $::spare_search] || [lindex $row 2] < $x - [um $::spare_search]} {
      continue
    }
    set place [free_place $row $width $x]
    if {$place ne {}} {
      set cost [expr {[lindex $place 0] + $dy}]
      if {$best eq {} || $cost < [lindex $best 0]} {
        set best [list $cost [lindex $place 1] $row]
      }
    }
  }
  if {$best eq {}} {
    error "spare: no free place for [$inst getName] within $::spare_search um"
  }
  lassign $best cost place_x row
  lassign $row row_y xmin
  $inst setOrient [lindex $row 3]
  $inst setLocation $place_x $row_y
  $inst setPlacementStatus PLACED
  lappend ::occupied($row_y,$xmin) [list $place_x [expr {$place_x + $width}]]
}

proc inside_any {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# register files with their halo, and blockages, in dbu
proc keepout_boxes {halo} {
  set boxes {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - [um $halo]}] [expr {[$box yMin] - [um $halo]}] \
        [expr {[$box xMax] + [um $halo]}] [expr {[$box yMax] + [um $halo]}]]
    }
  }
  foreach blockage [$::block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

# grid points clear of the keep-outs, then one point in each gap of a macro
# row that holds no grid point and is wide enough for a group
proc spare_points {pitch halo min_gap} {
  set core [$::block getCoreArea]
  set boxes [keepout_boxes $halo]
  set points {}
  for {set y [expr {[$core yMin] + [um $pitch] / 2}]} {$y < [$core yMax]} {incr y [um $pitch]} {
    for {set x [expr {[$core xMin] + [um $pitch] / 2}]} {$x < [$core xMax]} {incr x [um $pitch]} {
      if {![inside_any $x $y $boxes]} {
        lappend points [list $x $y grid]
      } elseif {[set moved [point_beside $x $y $boxes [expr {[um $pitch] / 2}]]] ne {}} {
        lappend points [list {*}$moved moved]
      }
    }
  }

  set bands {}
  foreach box $boxes {
    lappend bands [list [lindex $box 1] [lindex $box 3]]
  }
  foreach band [lsort -unique $bands] {
    lassign $band y0 y1
    set edges [list [list [$core xMin] [$core xMin]]]
    foreach box $boxes {
      if {[lindex $box 1] < $y1 && [lindex $box 3] > $y0} {
        lappend edges [list [lindex $box 0] [lindex $box 2]]
      }
    }
    lappend edges [list [$core xMax] [$core xMax]]
    set edges [lsort -integer -index 0 $edges]
    set reach [lindex $edges 0 1]
    foreach edge [lrange $edges 1 end] {
      lassign $edge x0 x1
      if {$x0 - $reach >= [um $min_gap] && [row_length $reach $y0 $x0 $y1] >= [um $min_gap] * 4} {
        set held 0
        foreach point $points {
          lassign $point px py
          if {$px > $reach && $px < $x0 && $py > $y0 && $py < $y1} {
            set held 1
          }
        }
        if {!$held} {
          lappend points [list [expr {($reach + $x0) / 2}] [expr {($y0 + $y1) / 2}] gap]
        }
      }
      set reach [expr {max($reach, $x1)}]
    }
  }
  return $points
}

# free row length inside a box
proc free_length {x0 y0 x1 y1} {
  set length 0
  foreach row $::site_rows {
    lassign $row y xmin xmax
    if {$y < $y0 || $y + $::row_height > $y1 || $xmax <= $x0 || $xmin >= $x1} {
      continue
    }
    set free [expr {min($x1, $xmax) - max($x0, $xmin)}]
    if {[info exists ::occupied($y,$xmin)]} {
      foreach span $::occupied($y,$xmin) {
        lassign $span s0 s1
        set free [expr {$free - max(0, min($x1, $s1, $xmax) - max($x0, $s0, $xmin))}]
      }
    }
    incr length [expr {max(0, $free)}]
  }
  return $length
}

# the point near a grid point whose surroundings have the most free sites,
# so that a group stands together
proc roomiest_point {x y shift box} {
  set best {}
  set step [um 1.8]
  for {set dx -$shift} {$dx <= $shift} {incr dx $step} {
    for {set dy -$shift} {$dy <= $shift} {incr dy $step} {
      set px [expr {$x + $dx}]
      set py [expr {$y + $dy}]
      set free [free_length [expr {$px - $box}] [expr {$py - $box / 2}] [expr {$px + $box}] [expr {$py + $box / 2}]]
      set cost [expr {$free - (abs($dx) + abs($dy)) / 10}]
      if {$best eq {} || $cost > [lindex $best 0]} {
        set best [list $cost $px $py]
      }
    }
  }
  return [lrange $best 1 2]
}

# length of rows inside a box
proc row_length {x0 y0 x1 y1} {
  set length 0
  foreach row $::site_rows {
    lassign $row y xmin xmax
    if {$y >= $y0 && $y + $::row_height <= $y1} {
      incr length [expr {max(0, min($x1, $xmax) - max($x0, $xmin))}]
    }
  }
  return $length
}

# a grid point on a keep-out moves to the nearest side of it, within half a
# pitch and onto rows, so that the cells in the channels beside the register
# files stay within reach
proc point_beside {x y boxes limit} {
  set margin [um 2.0]
  set best {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
      continue
    }
    foreach candidate [list [list [expr {$x0 - $margin}] $y] [list [expr {$x1 + $margin}] $y] \
        [list $x [expr {$y0 - $margin}]] [list $x [expr {$y1 + $margin}]]] {
      lassign $candidate cx cy
      set shift [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$shift > $limit || [inside_any $cx $cy $boxes]} {
        continue
      }
      if {[row_length [expr {$cx - $margin}] [expr {$cy - $margin}] [expr {$cx + $margin}] [expr {$cy + $margin}]] < $margin * 8} {
        continue
      }
      if {$best eq {} || $shift < [lindex $best 0]} {
        set best [list $shift $cx $cy]
      }
    }
  }
  if {$best eq {}} {
    return {}
  }
  return [lrange $best 1 2]
}

# 10th to 90th percentile box of the registers that match a pattern
proc register_box {patterns} {
  set xs {}
  set ys {}
  foreach inst [$::block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lassign [inst_center $inst] x y
        lappend xs $x
        lappend ys $y
        break
      }
    }
  }
  if {[llength $xs] == 0} {
    error "spare: no register matches $patterns"
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set low [expr {[llength $xs] / 10}]
  set high [expr {[llength $xs] - 1 - [llength $xs] / 10}]
  return [list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]]
}

proc spare_cell_name {group cell index} {
  return [format "spare_g%02d_%s_%d" $group $cell $index]
}

proc short_cell {master} {
  regsub {_ASAP7_75t_[A-Z]+$} $master "" cell
  return $cell
}

# a group's cells, nearest the point first in order of width, then its ties
proc add_spare_group {group x y late} {
  set cells {}
  set index [dict create]
  foreach entry $::spare_mix {
    lassign $entry master count where level
    if {$where eq "late" && !$late} {
      continue
    }
    set cell [short_cell $master]
    for {set i 0} {$i < $count} {incr i} {
      dict incr index $cell
      set name [spare_cell_name $group $cell [expr {[dict get $index $cell] - 1}]]
      set inst [create_inst $master $name]
      lappend cells [list [[$inst getMaster] getWidth] $inst $level]
    }
  }
  foreach entry [lsort -integer -decreasing -index 0 $cells] {
    place_near [lindex $entry 1] $x $y
  }

  foreach level {low high} {
    set net($level) [odb::dbNet_create $::block [format "spare_g%02d_%s" $group $level]]
  }
  foreach entry $cells {
    lassign $entry width inst level
    set master [[$inst getMaster] getName]
    if {[string match TIELO* $master]} {
      [output_iterm $inst] connect $net(low)
    } elseif {[string match TIEHI* $master]} {
      [output_iterm $inst] connect $net(high)
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $net($level)
        }
      }
    }
  }
  return [lmap entry $cells {lindex $entry 1}]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "spare: [$inst getName] has no output"
}

proc group_spread {insts} {
  set boxes [lmap inst $insts {$inst getBBox}]
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  return [list [expr {($x1 - $x0) / double($::units)}] [expr {($y1 - $y0) / double($::units)}]]
}

# taking a spare: a cell is free while every input is on a tie net and its
# output is read by nothing, which the checks read the same way
proc tie_driven {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc spare_is_free {inst} {
  set inputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      if {![tie_driven [$iterm getNet]]} {
        return 0
      }
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        return 0
      }
    }
  }
  return [expr {$inputs > 0}]
}

proc index_spares {} {
  array unset ::free_spares
  set count 0
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match TIE* $master] && [spare_is_free $inst]} {
      lappend ::free_spares($master) $inst
      incr count
    }
  }
  puts "spare: $count free spares of [llength [array names ::free_spares]] kinds"
}

# tie cells of both levels, for inputs that a taken spare leaves unused
proc index_ties {} {
  set ::tie_cells(low) {}
  set ::tie_cells(high) {}
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match TIELO* $master]} {
      lappend ::tie_cells(low) $inst
    } elseif {[string match TIEHI* $master]} {
      lappend ::tie_cells(high) $inst
    }
  }
}

proc nearest_tie {inst level} {
  set here [inst_center $inst]
  set best {}
  foreach tie $::tie_cells($level) {
    set gap [distance $here [inst_center $tie]]
    if {$best eq {} || $gap < [lindex $best 0]} {
      set best [list $gap $tie]
    }
  }
  return [[output_iterm [lindex $best 1]] getNet]
}

# the nearest free spare of the given masters to a point, where a form further
# down the list counts a penalty; its tie connections are cut
proc take_spare {masters point {penalty 3.0}} {
  set best {}
  set rank 0
  foreach master $masters {
    if {[info exists ::free_spares($master)]} {
      foreach inst $::free_spares($master) {
        set cost [expr {[distance $point [inst_center $inst]] + $rank * [um $penalty]}]
        if {$best eq {} || $cost < [lindex $best 0]} {
          set best [list $cost $inst $master]
        }
      }
    }
    incr rank
  }
  if {$best eq {}} {
    error "spare: no free spare of $masters"
  }
  lassign $best cost inst master
  set ::free_spares($master) [lsearch -all -inline -not -exact $::free_spares($master) $inst]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
    }
  }
  lappend ::new_insts $inst
  return $inst
}

# centre of the nearest free spare of a master, without taking it
proc peek_spare {master point} {
  set best {}
  foreach inst $::free_spares($master) {
    set gap [distance $point [inst_center $inst]]
    if {$best eq {} || $gap < [lindex $best 0]} {
      set best [list $gap $inst]
    }
  }
  return [inst_center [lindex $best 1]]
}

# forms of each gate: master, function pins, and unused pins tied low or high
set spare_forms {
  inv {
    {INVx2_ASAP7_75t_L {A a} {}}
    {INVx2_ASAP7_75t_SL {A a} {}}
    {NAND2x1_ASAP7_75t_L {A a} {B high}}
    {NOR2x1_ASAP7_75t_L {A a} {B low}}
  }
  fast_inv {
    {INVx2_ASAP7_75t_SL {A a} {}}
    {INVx2_ASAP7_75t_L {A a} {}}
  }
  buf {
    {BUFx4_ASAP7_75t_L {A a} {}}
    {BUFx4_ASAP7_75t_SL {A a} {}}
  }
  fast_buf {
    {BUFx4_ASAP7_75t_SL {A a} {}}
    {BUFx4_ASAP7_75t_L {A a} {}}
  }
  hold_buf {
    {HB1xp67_ASAP7_75t_L {A a} {}}
  }
  delay {
    {HB1xp67_ASAP7_75t_L {A a} {}}
    {BUFx4_ASAP7_75t_L {A a} {}}
  }
  nand2 {
    {NAND2x1_ASAP7_75t_L {A a B b} {}}
    {AOI22x1_ASAP7_75t_L {A1 a A2 b} {B1 low B2 low}}
  }
  nor2 {
    {NOR2x1_ASAP7_75t_L {A a B b} {}}
    {OAI22x1_ASAP7_75t_L {A1 a A2 b} {B1 high B2 high}}
    {NOR2x2_ASAP7_75t_SL {A a B b} {}}
  }
  fast_nor2 {
    {NOR2x2_ASAP7_75t_SL {A a B b} {}}
    {NOR2x1_ASAP7_75t_L {A a B b} {}}
  }
  xor2 {
    {XOR2x1_ASAP7_75t_L {A a B b} {}}
  }
  aoi22 {
    {AOI22x1_ASAP7_75t_L {A1 a A2 b B1 c B2 d} {}}
  }
  oai22 {
    {OAI22x1_ASAP7_75t_L {A1 a A2 b B1 c B2 d} {}}
  }
  ao221 {
    {AO221x1_ASAP7_75t_L {A1 a A2 b B1 c B2 d C e} {}}
    {AO221x2_ASAP7_75t_SL {A1 a A2 b B1 c B2 d C e} {}}
  }
  fast_ao21 {
    {AO221x2_ASAP7_75t_SL {A1 a A2 b C c} {B1 low B2 low}}
    {AO221x1_ASAP7_75t_L {A1 a A2 b C c} {B1 low B2 low}}
  }
  fast_ao221 {
    {AO221x2_ASAP7_75t_SL {A1 a A2 b B1 c B2 d C e} {}}
    {AO221x1_ASAP7_75t_L {A1 a A2 b B1 c B2 d C e} {}}
  }
}

# a gate of one kind from the nearest spare that can form it; inputs are given
# as a b c d e in order, and the output net is new
proc spare_gate {kind label point inputs} {
  set forms [dict get $::spare_forms $kind]
  set penalty [expr {[string match fast_* $kind] ? 10.0 : 3.0}]
  set inst [take_spare [lmap form $forms {lindex $form 0}] $point $penalty]
  set master [[$inst getMaster] getName]
  foreach form $forms {
    if {[lindex $form 0] eq $master} {
      lassign $form master pins ties
    }
  }
  set values [dict create]
  foreach name {a b c d e} net $inputs {
    if {$net ne ""} {
      dict set values $name $net
    }
  }
  foreach {pin name} $pins {
    connect_pin $inst $pin [dict get $values $name]
  }
  foreach {pin level} $ties {
    connect_pin $inst $pin [nearest_tie $inst $level]
  }
  set net [odb::dbNet_create $::block "[eco_name $label]_out"]
  [output_iterm $inst] connect $net
  set ::spare_taken([$inst getName]) $label
  return $net
}

# a spare scan flop: clock on the nearest ungated leaf of its clock, scan pins
# into a chain by stitch_new_registers, data connected by the caller
proc spare_register {label clock point {masters {SDFHx1_ASAP7_75t_L}}} {
  set inst [take_spare $masters $point 10.0]
  set ::register_clock($inst) $clock
  set ::spare_taken([$inst getName]) $label
  flop_output $inst
  return $inst
}

# a spare hold buffer on the scan output of a taken flop, beside it, so that
# the link to the next flop loads the flop little and keeps hold at its capture
proc buffer_scan_output {inst label} {
  set out [flop_output $inst]
  set links {}
  foreach iterm [$out getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend links $iterm
    }
  }
  if {[llength $links] != 1} {
    error "spare: [$inst getName] feeds [llength $links] scan inputs"
  }
  set buffered [spare_gate hold_buf $label [inst_center $inst] [list $out]]
  set si [lindex $links 0]
  $si disconnect
  $si connect $buffered
}

# a taken flop joins its clock's chain ahead of the nearest flop of that
# clock, so that no scan link crosses the block; chain lengths are reported
proc stitch_spare_register {inst clock} {
  set chains [trace_chains]
  set here [inst_center $inst]
  set best {}
  dict for {chain flops} $chains {
    set axi [expr {$chain == $::scan_axi_chain}]
    if {$axi != ($clock eq "axi_clk")} {
      continue
    }
    foreach flop $flops {
      set gap [distance $here [inst_center $flop]]
      if {$best eq {} || $gap < [lindex $best 0]} {
        set best [list $gap $chain $flop]
      }
    }
  }
  lassign $best gap chain flop
  set si [$flop findITerm SI]
  connect_pin $inst SI [$si getNet]
  connect_pin $inst SE [[$flop findITerm SE] getNet]
  $si disconnect
  $si connect [flop_output $inst]
  lappend ::changed_inputs $si
  puts [format "spare: %s joins scan chain %d ahead of %s, %.1f um away, chain length %d" [$inst getName] \
    $chain [$flop getName] [expr {$gap / double($::units)}] [expr {[llength [dict get $chains $chain]] + 1}]]
}

# centre of standing cells, or of nets' drivers
proc centre_of {insts} {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    lassign [inst_center $inst] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "spare: [$net getName] has no driving cell"
}

# the list of spares taken, with their role in the change
proc write_taken_spares {file_name} {
  set file [open $file_name w]
  foreach name [lsort [array names ::spare_taken]] {
    set inst [$::block findInst $name]
    lassign [inst_center $inst] x y
    puts $file [format "%-28s %-22s %-24s %9.3f %9.3f" $name [[$inst getMaster] getName] $::spare_taken($name) \
      [expr {$x / double($::units)}] [expr {$y / double($::units)}]]
  }
  close $file
}
