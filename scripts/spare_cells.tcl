# Spare cell check
source flow/settings/openroad.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
read_corners {SS FF}
read_db $build_dir/$stage.odb
set_parasitics
set ::clock_tree_built 1
read_sdc flow/sdc/${level}_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set block [ord::get_db_block]
set failures 0
proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}

# Count the spares by cell, and check their marks and connections
set expected_cells 0
foreach {short master_name count} $spare_mix {
  incr expected_cells $count
}
set expected_groups [tcl::mathop::+ {*}[lmap {unit setting} $spare_units {lindex $setting 0}]]
set expected [expr {$expected_groups * ($expected_cells + 2)}]
set spares {}
set counts {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    lappend spares $inst
    dict incr counts [[$inst getMaster] getName]
  }
}
puts "[llength $spares] spare cells in $stage.odb, $expected expected"
if {[llength $spares] != $expected} {
  fail "[llength $spares] spare cells against $expected"
}
dict for {master_name count} $counts {
  puts [format "  %-24s %4d" $master_name $count]
}
set flops {}
foreach inst $spares {
  set master_name [[$inst getMaster] getName]
  set name [$inst getName]
  if {[string match SDFH* $master_name]} {
    lappend flops $inst
    if {$master_name ne [dict get $spare_mix sdfh] && [lsearch -exact $spare_mix $master_name] < 0} {
      fail "$name became $master_name"
    }
    if {[$inst isDoNotTouch]} {
      fail "$name is dont_touch"
    }
    set d [[$inst findITerm D] getNet]
    if {$d eq "NULL" || ![string match spare_*_low [$d getName]]} {
      fail "$name/D is not on its group's TIELO"
    }
    if {[[$inst findITerm SI] getNet] eq "NULL" || [[$inst findITerm QN] getNet] eq "NULL"} {
      fail "$name is not on a scan chain"
    }
    continue
  }
  if {[string match ICG* $master_name] && $stage in {spares scan}} {
    continue
  }
  if {![$inst isDoNotTouch]} {
    fail "$name is not dont_touch"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK" && ([$iterm getNet] eq "NULL" || ![string match spare_*_low [[$iterm getNet] getName]])} {
      fail "$name/[[$iterm getMTerm] getName] is not on its group's TIELO"
    }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![string match TIELO* $master_name]} {
      fail "$name/[[$iterm getMTerm] getName] drives a net"
    }
  }
}

# Compare each spare flop's clock arrival with the other flops of its leaf
# The leaf is the net on the clock pin, which after the tree is the net of
# the leaf buffer that drives it.
set arrivals {}
dict for {clock pins} [::clock_arrival::latencies] {
  dict for {pin corners} $pins {
    dict set arrivals [sta::sta_to_db_inst [$pin instance]] [sta::time_sta_ui [dict get $corners SS]]
  }
}
puts [format "\n%-26s %-44s %7s %7s %7s %7s %5s" flop leaf "SS" "min" "mean" "max" flops]
set worst 0.0
foreach inst $flops {
  set net [[$inst findITerm CLK] getNet]
  set times {}
  foreach iterm [$net getITerms] {
    set other [$iterm getInst]
    if {$other ne $inst && ![string match spare_* [$other getName]] && [dict exists $arrivals $other]} {
      lappend times [dict get $arrivals $other]
    }
  }
  if {![dict exists $arrivals $inst]} {
    fail "[$inst getName] has no clock arrival"
    continue
  }
  set time [dict get $arrivals $inst]
  if {![llength $times]} {
    puts [format "%-26s %-44s %7.1f %7s %7s %7s %5d" [$inst getName] [$net getName] $time - - - 0]
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set worst [expr {max($worst, abs($time - $mean))}]
  puts [format "%-26s %-44s %7.1f %7.1f %7.1f %7.1f %5d" [$inst getName] [$net getName] $time \
    [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times] [llength $times]]
}
puts [format "largest gap between a spare flop and its leaf's mean: %.1f ps at SS" $worst]

# Count the clock pins that the spares add
set clock_pins 0
foreach inst $spares {
  set iterm [$inst findITerm CLK]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && ![string match spare_*_low [[$iterm getNet] getName]]} {
    incr clock_pins
  }
}
puts "clock pins of spare cells: $clock_pins of [llength [get_pins -of_objects [all_registers -edge_triggered -cells] -filter {name == CLK}]] register clock pins"
puts "hold buffers: [llength [lsearch -all [lmap inst [$block getInsts] {$inst getName}] hold*]]"

if {$failures} {
  puts "FAIL: $failures problems with the spare cells of $level in $stage.odb"
  exit 1
}
puts "PASS: spare cells of $level in $stage.odb"
