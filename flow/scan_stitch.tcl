source [file join [file dirname [info script]] setup.tcl]

open_stage 5_clone

set block [ord::get_db_block]

# scan flops by clock
set flops_of(clk) {}
set flops_of(axi_clk) {}
foreach clock {clk axi_clk} {
  foreach cell [all_registers -clock $clock -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend flops_of($clock) $inst
      if {[info exists clock_of($inst)]} {
        error "[$inst getName] is clocked by both clocks"
      }
      set clock_of($inst) $clock
    }
  }
}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![info exists clock_of($inst)]} {
    error "scan flop [$inst getName] has no clock"
  }
}

proc pin_location {name} {
  set box [[$::block findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc sort_by {axis flops {order -increasing}} {
  set keyed {}
  foreach inst $flops {
    lappend keyed [list [lindex [$inst getLocation] $axis] $inst]
  }
  set sorted {}
  foreach entry [lsort -integer $order -index 0 $keyed] {
    lappend sorted [lindex $entry 1]
  }
  return $sorted
}

# north through the western half of the flops, back south through the eastern
# half, since both ports of a chain are on the south edge
proc order_chain {flops} {
  set by_x [sort_by 0 $flops]
  set half [expr {[llength $by_x] / 2}]
  set west [sort_by 1 [lrange $by_x 0 [expr {$half - 1}]]]
  set east [sort_by 1 [lrange $by_x $half end] -decreasing]
  return [concat $west $east]
}

# clk chains take strips of equal flop count in the order of their ports
set chain_ports {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  if {$chain != $scan_axi_chain} {
    lappend chain_ports [list $chain [lindex [pin_location "scan_in\[$chain\]"] 0]]
  }
}
set chain_ports [lsort -integer -index 1 $chain_ports]
set clk_chains [llength $chain_ports]
set by_x [sort_by 0 $flops_of(clk)]
set total [llength $by_x]
for {set strip 0} {$strip < $clk_chains} {incr strip} {
  set chain [lindex $chain_ports $strip 0]
  set first [expr {$strip * $total / $clk_chains}]
  set last [expr {($strip + 1) * $total / $clk_chains - 1}]
  set chains($chain) [order_chain [lrange $by_x $first $last]]
  set chain_clock($chain) clk
}
set chains($scan_axi_chain) [order_chain $flops_of(axi_clk)]
set chain_clock($scan_axi_chain) axi_clk

# stitch: scan_in, each flop's SI from the output of the one before, scan_out
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

# the scan outputs were tied low: drop their drivers as they lose their last load
proc remove_unloaded {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set iterms [$net getITerms]
    if {[llength $iterms] > 1} {
      return
    }
    set next NULL
    if {[llength $iterms] == 1} {
      set driver [[lindex $iterms 0] getInst]
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set next [$iterm getNet]
        }
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

set index 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set net [port_net "scan_in\[$chain\]"]
  foreach inst $chains($chain) {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set qn [$inst findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_net_[incr index]"]
      $qn connect $net
    }
  }
  set out [$block findBTerm "scan_out\[$chain\]"]
  set old [$out getNet]
  $out disconnect
  $out connect $net
  remove_unloaded $old
}

set file [open [file join $layout_dir scan_chains.txt] w]
puts $file "# scan chains of the placement, written by the scan stitch stage"
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  puts $file "chain $chain clock $chain_clock($chain) in scan_in\[$chain\] out scan_out\[$chain\] length [llength $chains($chain)]"
  foreach inst $chains($chain) {
    puts $file "  [plain_name [$inst getName]]"
  }
}
close $file
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  puts "scan stitch: chain $chain on $chain_clock($chain), [llength $chains($chain)] flops"
}

save_stage 6_scan_stitch
