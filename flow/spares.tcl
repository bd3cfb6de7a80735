# Spare cells
source flow/settings/openroad.tcl
read_libraries SS
read_db $build_dir/place.odb
set_parasitics
read_sdc flow/sdc/${level}_func.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# Area of an instance's cell in um2
proc cell_area {inst} {
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) * [$master getHeight] / ($::dbu * $::dbu)}]
}

# Centre of an instance in microns
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Return the standard-cell area, taps and ties included, and the utilization
proc placed_area {} {
  set cells 0.0
  set used 0.0
  foreach inst [$::block getInsts] {
    set area [cell_area $inst]
    set used [expr {$used + $area}]
    if {![[$inst getMaster] isBlock]} {
      set cells [expr {$cells + $area}]
    }
  }
  set core [$::block getCoreArea]
  return [list $cells [expr {100.0 * $used * $::dbu * $::dbu / ([$core dx] * double([$core dy]))}]]
}
lassign [placed_area] cell_area_before utilization_before

# Collect each unit's registers
# A register is any clocked cell, clock gates included, that is no macro.
set unit_registers {}
dict for {unit setting} $spare_units {
  lassign $setting groups patterns
  set registers {}
  set matches [dict create {*}[concat {*}[lmap pattern $patterns {list $pattern 0}]]]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend registers $inst
        dict incr matches $pattern
        break
      }
    }
  }
  dict for {pattern count} $matches {
    if {!$count} {
      utl::error FLW 30 "spares: no register of $unit matches $pattern"
    }
  }
  if {[llength $registers] < $groups} {
    utl::error FLW 30 "spares: $unit has [llength $registers] registers, fewer than its $groups groups"
  }
  dict set unit_registers $unit $registers
  puts "$unit: [llength $registers] registers ([join [lmap {pattern count} $matches {format "%s %d" $pattern $count}] ", "]), $groups groups"
}

# Split points {item x y} into clusters by place, with k-means
# The first centres are taken farthest first from the point nearest the
# mean, so the split is the same on every run.
proc cluster_points {points count} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set mean_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set mean_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set start [lindex [lsort -real -index 0 [lmap point $points {
    list [expr {abs([lindex $point 1] - $mean_x) + abs([lindex $point 2] - $mean_y)}] [lindex $point 1] [lindex $point 2]
  }]] 0]
  set centres [list [lrange $start 1 2]]
  while {[llength $centres] < $count} {
    set farthest ""
    foreach point $points {
      lassign $point item x y
      set nearest [tcl::mathfunc::min {*}[lmap centre $centres {expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}}]]
      if {$farthest eq "" || $nearest > $farthest_distance} {
        set farthest [list $x $y]
        set farthest_distance $nearest
      }
    }
    lappend centres $farthest
  }
  for {set pass 0} {$pass < 30} {incr pass} {
    set members [lrepeat $count {}]
    foreach point $points {
      lassign $point item x y
      set best 0
      for {set index 1} {$index < $count} {incr index} {
        lassign [lindex $centres $index] centre_x centre_y
        lassign [lindex $centres $best] best_x best_y
        if {abs($x - $centre_x) + abs($y - $centre_y) < abs($x - $best_x) + abs($y - $best_y)} {
          set best $index
        }
      }
      lset members $best [concat [lindex $members $best] [list $point]]
    }
    set moved [lmap group $members centre $centres {
      if {![llength $group]} {
        set centre
      } else {
        list [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / [llength $group]}] \
          [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 2}]] / [llength $group]}]
      }
    }]
    if {$moved eq $centres} {
      break
    }
    set centres $moved
  }
  return [lmap centre $centres group $members {list {*}$centre [lmap point $group {lindex $point 0}]}]
}

# Map the occupied area of the core on square bins
# Macros, placement blockages and the regions count as full, so a group lands
# in a region only when the registers that it serves belong to the region.
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set columns [expr {int([$core dx] / double($dbu) / $spare_bin)}]
set rows [expr {int([$core dy] / double($dbu) / $spare_bin)}]
proc cover {used boxes} {
  global core_x core_y spare_bin columns rows dbu
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    for {set column [expr {max(0, int(($x0 / double($dbu) - $core_x) / $spare_bin))}]} \
        {$column < $columns && $core_x + $column * $spare_bin < $x1 / double($dbu)} {incr column} {
      for {set row [expr {max(0, int(($y0 / double($dbu) - $core_y) / $spare_bin))}]} \
          {$row < $rows && $core_y + $row * $spare_bin < $y1 / double($dbu)} {incr row} {
        set left [expr {max($x0 / double($dbu), $core_x + $column * $spare_bin)}]
        set right [expr {min($x1 / double($dbu), $core_x + ($column + 1) * $spare_bin)}]
        set bottom [expr {max($y0 / double($dbu), $core_y + $row * $spare_bin)}]
        set top [expr {min($y1 / double($dbu), $core_y + ($row + 1) * $spare_bin)}]
        if {$right > $left && $top > $bottom} {
          set taken [expr {[dict exists $used "$column $row"] ? [dict get $used "$column $row"] : 0.0}]
          dict set used "$column $row" [expr {$taken + ($right - $left) * ($top - $bottom)}]
        }
      }
    }
  }
  return $used
}
set used {}
set blocked {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set corners [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
  if {[[$inst getMaster] isBlock]} {
    lappend blocked {*}$corners
  } else {
    set used [cover $used $corners]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set region_boxes {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    dict lappend region_boxes [$region getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc inside {column row boxes} {
  global core_x core_y spare_bin dbu
  set x [expr {($core_x + ($column + 0.5) * $spare_bin) * $dbu}]
  set y [expr {($core_y + ($row + 0.5) * $spare_bin) * $dbu}]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}
proc near_blocked {column row boxes} {
  global core_x core_y spare_bin dbu
  set x0 [expr {($core_x + $column * $spare_bin) * $dbu}]
  set y0 [expr {($core_y + $row * $spare_bin) * $dbu}]
  set x1 [expr {$x0 + $spare_bin * $dbu}]
  set y1 [expr {$y0 + $spare_bin * $dbu}]
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x1 > $bx0 && $x0 < $bx1 && $y1 > $by0 && $y0 < $by1} {
      return 1
    }
  }
  return 0
}

# Area of one group
set group_area 0.0
foreach {short master_name count} $spare_mix {
  set master [$db findMaster $master_name]
  set group_area [expr {$group_area + $count * [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
foreach master_name [list $tie_low_cell $tie_high_cell] {
  set master [$db findMaster $master_name]
  set group_area [expr {$group_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set bin_area [expr {$spare_bin * $spare_bin}]

# Find the flop or the clock gate nearest a point among some registers
# The first stages of the synchronizers are passed over, since they sit on
# the foreign side.
proc nearest {point registers gates} {
  lassign $point x y
  set best ""
  foreach inst $registers {
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]] != $gates || [string match $::synchronizer_first_stage [$inst getName]]} {
      continue
    }
    lassign [centre $inst] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}
set all_gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend all_gates $inst
  }
}

# Trace a clock net back to the port that it comes from
# Clock gates pass their CLK pin's clock, buffers and inverters their input.
proc clock_root {net} {
  for {set depth 0} {$depth < 20} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set net [[$driver findITerm CLK] getNet]
      continue
    }
    set inputs [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}}]
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [lindex $inputs 0]
  }
  return ""
}

# Name the clock gate that drives a net, or nothing for a net of the root
proc clock_gate_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}

# Collect the clocks that each unit's flops may take
# A clock counts if it runs during reset: the root net of a clock port, or the
# output of one of the unit's clock gates whose enable holds a reset term
# (every gate but those of spare_closed_gates). A spare flop on a clock that
# reset leaves closed keeps its power-up state, and the sign-off equivalence
# check can't match it to a constant.
set unit_clocks {}
dict for {unit registers} $unit_registers {
  set clocks {}
  foreach inst $registers {
    if {[string match ICG* [[$inst getMaster] getName]] || [string match $synchronizer_first_stage [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set gate [clock_gate_of $net]
    if {$gate ne "" && [llength [lmap pattern $spare_closed_gates {expr {[string match $pattern $gate] ? 1 : [continue]}}]]} {
      continue
    }
    set root [clock_root $net]
    if {$root eq ""} {
      utl::error FLW 32 "spares: the clock net [$net getName] of [$inst getName] leads to no clock port"
    }
    dict lappend clocks [$net getName] [list $inst $root]
  }
  if {![dict size $clocks]} {
    utl::error FLW 32 "spares: no register of $unit has a clock that runs during reset"
  }
  dict set unit_clocks $unit $clocks
}

# Choose the clocks of a group's flops
# A gate's clock serves a group if one of the unit's registers on it lies
# within spare_clock_reach of the group, so that the flop joins a leaf beside
# it. The root net of a clock port serves only where no gate's clock does,
# since the root's ungated branch is balanced against every gate: with spare
# flops on the root of clk at four more places than in release 1.3, that
# branch read 20 ps earlier at global routing and the top took 209 more hold
# buffers. Where nothing lies within reach, the nearest clock serves alone.
# The first flops take the nearest serving clock of each domain that the unit
# has, the next ones the nearest serving clocks not yet taken, and with fewer
# clocks than flops the list repeats. Each choice is {net register}.
proc group_clocks {unit spot count} {
  lassign $spot x y
  set nearest {}
  dict for {net members} [dict get $::unit_clocks $unit] {
    set best ""
    foreach member $members {
      lassign $member inst root
      lassign [centre $inst] other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best [list $net [$inst getName] $root]
        set best_distance $distance
      }
    }
    lappend nearest [list $best_distance {*}$best]
  }
  set nearest [lsort -real -index 0 [lsort -index 1 $nearest]]
  set serving {}
  foreach gated {1 0} {
    foreach choice $nearest {
      lassign $choice distance net register root
      if {$distance <= $::spare_clock_reach && ([clock_gate_of [$::block findNet $net]] ne "") == $gated} {
        lappend serving $choice
      }
    }
    if {[llength $serving]} {
      break
    }
  }
  if {![llength $serving]} {
    set serving [lrange $nearest 0 0]
  }
  set nearest $serving
  set chosen {}
  set domains {}
  foreach choice $nearest {
    lassign $choice distance net register root
    if {$root ni $domains} {
      lappend domains $root
      lappend chosen [list $net $register]
    }
  }
  foreach choice $nearest {
    lassign $choice distance net register root
    if {[list $net $register] ni $chosen} {
      lappend chosen [list $net $register]
    }
  }
  set result {}
  for {set index 0} {$index < $count} {incr index} {
    lappend result [lindex $chosen [expr {$index % [llength $chosen]}]]
  }
  return $result
}
foreach {short master_name count} $spare_mix {
  if {$short eq "sdfh"} {
    set spare_flops_per_group $count
  }
}

# Pick each group's spot and clocks
# A group takes the nearest bin with room for it at most spare_fill full, and
# its flops the clocks chosen above around that bin. Its clock gate takes the
# clock of the unit's nearest gate, or of the level's nearest where the unit
# has none. With spare_gate_clock set to tie, its clock input is tied low like
# the others instead.
set groups {}
dict for {unit registers} $unit_registers {
  set count [lindex [dict get $spare_units $unit] 0]
  set points [lmap inst $registers {list $inst {*}[centre $inst]}]
  set index 0
  foreach cluster [cluster_points $points $count] {
    lassign $cluster centre_x centre_y members
    set flop [nearest [list $centre_x $centre_y] $members 0]
    if {$flop eq ""} {
      set flop [nearest [list $centre_x $centre_y] $registers 0]
    }
    set fence [$flop getGroup]
    set fence_boxes {}
    if {$fence ne "NULL" && [$fence getRegion] ne "NULL"} {
      set fence_boxes [dict get $region_boxes [[$fence getRegion] getName]]
    }
    set best ""
    for {set column 0} {$column < $columns} {incr column} {
      for {set row 0} {$row < $rows} {incr row} {
        set taken [expr {[dict exists $used "$column $row"] ? [dict get $used "$column $row"] : 0.0}]
        if {$taken + $group_area > $spare_fill * $bin_area || [near_blocked $column $row $blocked]} {
          continue
        }
        if {[llength $fence_boxes] ? ![inside $column $row $fence_boxes] : [inside $column $row [concat {*}[dict values $region_boxes]]]} {
          continue
        }
        set distance [expr {abs($core_x + ($column + 0.5) * $spare_bin - $centre_x) + abs($core_y + ($row + 0.5) * $spare_bin - $centre_y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best [list $column $row]
          set best_distance $distance
        }
      }
    }
    if {$best eq ""} {
      utl::error FLW 31 "spares: no bin has room for group $unit$index"
    }
    dict set used $best [expr {([dict exists $used $best] ? [dict get $used $best] : 0.0) + $group_area}]
    lassign $best column row
    set spot [list [expr {$core_x + ($column + 0.5) * $spare_bin}] [expr {$core_y + ($row + 0.5) * $spare_bin}]]
    set gate [nearest $spot $registers 1]
    if {$gate eq ""} {
      set gate [nearest $spot $all_gates 1]
    }
    set clocks [group_clocks $unit $spot $spare_flops_per_group]
    lappend groups [list $unit$index $unit $spot $clocks \
      [expr {$fence_boxes ne "" ? $fence : "NULL"}] [[$gate findITerm CLK] getNet] [$gate getName]]
    puts [format "group %s%d: %d registers around (%.1f, %.1f), placed at (%.1f, %.1f), flop clocks %s" \
      $unit $index [llength $members] $centre_x $centre_y {*}$spot [join [lmap clock $clocks {lindex $clock 0}] ", "]]
    incr index
  }
}

# Create each group's cells beside its spot
# Every input is tied to the group's TIELO, and the flops' SE and SI are left
# for the scan stage, which puts them on the chains.
set spare_insts {}
foreach group $groups {
  lassign $group name unit spot clocks fence gate_clock gate_name
  lassign $spot x y
  set location [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
  set low [odb::dbInst_create $block [$db findMaster $tie_low_cell] spare_${name}_tielo]
  set high [odb::dbInst_create $block [$db findMaster $tie_high_cell] spare_${name}_tiehi]
  set low_net [odb::dbNet_create $block spare_${name}_low]
  [$low findITerm L] connect $low_net
  set cells [list $low $high]
  foreach {short master_name count} $spare_mix {
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block [$db findMaster $master_name] spare_${name}_${short}_$index]
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![$iterm isInputSignal] || $pin in {SI}} {
          continue
        }
        if {$pin eq "CLK"} {
          if {![string match ICG* $master_name]} {
            $iterm connect [$block findNet [lindex $clocks $index 0]]
          } elseif {$spare_gate_clock eq "tie"} {
            $iterm connect $low_net
          } else {
            $iterm connect $gate_clock
          }
        } elseif {$pin ne "SE" || [string match ICG* $master_name]} {
          $iterm connect $low_net
        }
      }
      lappend cells $inst
    }
  }
  foreach inst $cells {
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    if {$fence ne "NULL"} {
      $fence addInst $inst
    }
  }
  lappend spare_insts {*}$cells
}
puts "created [llength $spare_insts] spare cells in [llength $groups] groups"

# Legalize
if {[catch {detailed_placement} message]} {
  write_db $build_dir/spares_failed.odb
  error $message
}
check_placement -verbose
global_connect

# Keep the gates and ties from repair
# The flops and clock gates stay free here, since the tree builder moves
# their clock pins and stops on a dont_touch cell. The clock tree stage marks
# the clock gates once the tree is built.
set kept 0
foreach inst $spare_insts {
  set master_name [[$inst getMaster] getName]
  if {![string match SDFH* $master_name] && ![string match ICG* $master_name]} {
    $inst setDoNotTouch 1
    incr kept
  }
}
foreach group $groups {
  [$block findNet spare_[lindex $group 0]_low] setDoNotTouch 1
}
puts "marked $kept spare gates and ties, and [llength $groups] tie nets, dont_touch"
estimate_parasitics -placement
write_db $build_dir/spares.odb

# Count the spares by cell
lassign [placed_area] cell_area_after utilization_after
set counts {}
foreach inst $spare_insts {
  dict incr counts [[$inst getMaster] getName]
}
set report [open $report_dir/spares.txt w]
puts $report "Spare cells of $level, written by flow/spares.tcl from $build_dir/place.odb\n"
puts $report [format "%-24s %6s %10s" cell count "area (um2)"]
set spare_area 0.0
foreach master_name [lsort [dict keys $counts]] {
  set master [$db findMaster $master_name]
  set area [expr {[dict get $counts $master_name] * [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set spare_area [expr {$spare_area + $area}]
  puts $report [format "%-24s %6d %10.2f" $master_name [dict get $counts $master_name] $area]
}
puts $report [format "%-24s %6d %10.2f" total [llength $spare_insts] $spare_area]
puts $report [format "\n%-44s %8.2f" "area of one group (um2)" $group_area]
puts $report [format "%-44s %8d" "groups" [llength $groups]]
puts $report [format "%-44s %8.1f" "standard-cell area before (um2)" $cell_area_before]
puts $report [format "%-44s %8.2f" "spare share of that area (%)" [expr {100.0 * $spare_area / $cell_area_before}]]
puts $report [format "%-44s %8.2f" "utilization before (%)" $utilization_before]
puts $report [format "%-44s %8.2f" "utilization after (%)" $utilization_after]

# List the groups where they landed
puts $report [format "\n%-12s %-8s %8s %8s  %s" group unit x y "flop clocks (from), gate clock (from)"]
set group_centres {}
foreach group $groups {
  lassign $group name unit spot clocks fence gate_clock gate_name
  set xs {}
  set ys {}
  foreach inst $spare_insts {
    if {[string match spare_${name}_* [$inst getName]]} {
      lassign [centre $inst] x y
      lappend xs $x
      lappend ys $y
    }
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  lappend group_centres [list $x $y]
  set gate_source [expr {$spare_gate_clock eq "tie" ? "tied low" : "[$gate_clock getName] ($gate_name)"}]
  puts $report [format "%-12s %-8s %8.1f %8.1f  %s, %s" $name $unit $x $y \
    [join [lmap clock $clocks {format "%s (%s)" {*}$clock}] ", "] $gate_source]
}

# Measure the reach of each unit's registers to the nearest group
# Every group holds flops and gates. The wire delay is that of a NAND2x1
# (RVT) driving the Manhattan distance on the signal RC of the platform into
# one input of 0.9 fF: its SS table adds 6.4 ps a fF (5.8 to 11.5 fF at 20 ps
# input slew), and the wire's own Elmore delay is added.
set stream [open $platform_dir/setRC.tcl]
regexp -line {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} [read $stream] -> wire_resistance wire_capacitance
close $stream
set driver_resistance 6.4
set load_capacitance 0.9
proc wire_delay {length} {
  global wire_resistance wire_capacitance driver_resistance load_capacitance
  set capacitance [expr {$wire_capacitance * $length}]
  set resistance [expr {$wire_resistance * $length}]
  return [expr {$driver_resistance * $capacitance + $resistance * ($capacitance / 2 + $load_capacitance)}]
}
puts $report [format "\nsignal wire RC %.4f kohm/um, %.4f fF/um (setRC.tcl); driver %.1f kohm, load %.1f fF" \
  $wire_resistance $wire_capacitance $driver_resistance $load_capacitance]
puts $report [format "%-8s %9s %9s %9s %11s %11s" unit registers "max (um)" "mean (um)" "max (ps)" "mean (ps)"]
dict for {unit registers} $unit_registers {
  set distances {}
  foreach inst $registers {
    lassign [centre $inst] x y
    lappend distances [tcl::mathfunc::min {*}[lmap centre $group_centres {
      expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}
    }]]
  }
  set longest [tcl::mathfunc::max {*}$distances]
  set mean [expr {[tcl::mathop::+ {*}$distances] / [llength $distances]}]
  puts $report [format "%-8s %9d %9.1f %9.1f %11.1f %11.1f" $unit [llength $registers] $longest $mean \
    [wire_delay $longest] [wire_delay $mean]]
}
close $report
puts [exec cat $report_dir/spares.txt]

report_runtime spares
