source [file join [file dirname [info script]] setup.tcl]

read_db [file join $layout_dir 2_pdn.odb]

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# the scan flop has two more pins than its plain twin, so it replaces the flop
# under the same name; flops without a twin (the reset synchronizers, with
# their asynchronous clear) stay
set flops {}
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} {
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    lappend flops [list $inst $twin]
  } elseif {![string match SDF* [$master getName]] && ![string match ICG* [$master getName]]} {
    lappend kept "[plain_name [$inst getName]] [$master getName]"
  }
}

foreach entry $flops {
  lassign $entry inst twin
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name]
  foreach {pin net} $connections {
    set iterm [$scan_flop findITerm $pin]
    if {$iterm eq "NULL"} {
      error "$twin has no pin $pin"
    }
    $iterm connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
}
global_connect
set swapped [llength $flops]

puts "scan swap: $swapped flops swapped, [llength $kept] kept"
foreach line $kept {
  puts "  kept $line"
}

save_stage 3_scan_swap
