# Scan insertion
source flow/settings/openroad.tcl
read_libraries SS
read_db $build_dir/spares.odb
set_parasitics
read_sdc flow/sdc/${level}_func.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_enable [[$block findBTerm scan_en] getNet]

# Sort the flops by clock domain
# The first stage of a synchronizer stays a plain flop, so that no chain
# starts or ends on it and its input sees only the foreign signal.
set domains {}
set plain {}
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    set master [$inst getMaster]
    regexp {^([^_]+)(_.*)$} [$master getName] -> function flavour
    if {[string match spare_* [$inst getName]]} {
      dict lappend domains $clock [$inst getName]
      continue
    }
    if {![dict exists $scan_twins $function]} {
      continue
    }
    if {[string match $synchronizer_first_stage [$inst getName]]} {
      lappend plain [$inst getName]
      continue
    }
    dict lappend domains $clock [$inst getName]
  }
}

# Swap each flop for its scan twin in place, with scan enable on SE
# SDFH has the pins of DFFHQN and SE and SI besides, so the instance is
# rebuilt under its own name on the same nets, location and group. The spare
# flops are scan flops already and only take scan enable.
set swapped 0
set spares 0
dict for {clock names} $domains {
  foreach name $names {
    set inst [$block findInst $name]
    if {[string match spare_* $name]} {
      [$inst findITerm SE] connect $scan_enable
      incr spares
      continue
    }
    regexp {^([^_]+)(_.*)$} [[$inst getMaster] getName] -> function flavour
    set twin [[ord::get_db] findMaster [dict get $scan_twins $function]$flavour]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    $inst setLocationOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if {$group ne "NULL"} {
      $group addInst $inst
    }
    dict for {pin net} $nets {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
  }
}
puts "swapped $swapped flops for their scan twins, kept [llength $plain] synchronizer first stages plain, added $spares spare flops"
set scan_flops [llength [get_cells -filter "ref_name =~ SDFH*" *]]
set clocked [llength [all_registers -edge_triggered -cells]]
if {$scan_flops != $swapped + $spares || $clocked < $swapped + $spares + [llength $plain]} {
  utl::error FLW 12 "$scan_flops scan flops and $clocked clocked registers after swapping $swapped flops and adding $spares spares"
}

# Centre of an instance in microns
proc centre {name} {
  set box [[$::block findInst $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Order flops along a serpentine of columns from one x towards another
proc serpentine {names from to} {
  return [serpentine_points [lmap name $names {list $name {*}[centre $name]}] $from $to]
}

# Order keyed points, each {key x y}, along such a serpentine
proc serpentine_points {points from to} {
  if {![llength $points]} {
    return {}
  }
  set names [lmap point $points {lindex $point 0}]
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], 1.0)}]
  set height [expr {max([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys], 1.0)}]
  set columns [expr {max(1, round(sqrt([llength $names] * $width / $height)))}]
  set pitch [expr {$width / $columns}]
  set left [tcl::mathfunc::min {*}$xs]
  set direction [expr {$to >= $from ? 1 : -1}]
  set keyed {}
  foreach point $points {
    lassign $point name x y
    set column [expr {min(int(($x - $left) / $pitch), $columns - 1)}]
    if {$direction < 0} {
      set column [expr {$columns - 1 - $column}]
    }
    set rise [expr {$column % 2 == 0 ? $y : -$y}]
    lappend keyed [list $column $rise $name]
  }
  return [lmap point [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $point 2}]
}

# Port position in microns
proc port_position {name} {
  set box [[$::block findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Find the chains that pass through partitions
# A partition's scan input is fed from a top-level scan input, directly or
# through an input buffer, and its scan output goes to the top-level scan
# output of the same bit.
proc port_behind {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [port_behind [[[$iterm getInst] findITerm A] getNet]]
    }
  }
  return ""
}
set through {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit] || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {![regexp {^scan_in\[(\d+)\]$} [port_behind [$iterm getNet]] -> port_bit]} {
      utl::error FLW 10 "[$inst getName]/scan_in\[$bit\] is not fed from a scan input"
    }
    dict set through $port_bit [list [$inst getName] $bit]
  }
}

# Share the remaining scan ports among the clock domains by their flop counts
# Domains take the ports in the order of their clock names, so at the top the
# fabric clock's chain takes the last bit, to which its constraints time it.
set own_bits {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit] && ![dict exists $through $bit]} {
    lappend own_bits $bit
  }
}
set own_bits [lsort -integer $own_bits]
set total 0
dict for {clock names} $domains {
  incr total [llength $names]
}
set shares {}
set given 0
dict for {clock names} $domains {
  set share [expr {max(1, int(floor([llength $names] * [llength $own_bits] / double($total))))}]
  dict set shares $clock $share
  incr given $share
}
while {$given < [llength $own_bits]} {
  set best ""
  dict for {clock names} $domains {
    set load [expr {[llength $names] / double([dict get $shares $clock])}]
    if {$best eq "" || $load > $best_load} {
      set best $clock
      set best_load $load
    }
  }
  dict incr shares $best
  incr given
}

# Order a domain's flops gate by gate
# Each clock gate's flops follow one another, and the gates follow a
# serpentine of their centres from the scan inputs' side. Chains cut by
# height at the top ran from gate to gate at almost every link, and the
# derates on the tree that two gates' flops don't share then failed hold at
# 950 scan inputs, which took 1,800 of the top's 2,087 hold buffers.
proc by_gate {names from to} {
  set groups [dict create]
  foreach name $names {
    dict lappend groups [[[$::block findInst $name] findITerm CLK] getNet] $name
  }
  set points {}
  dict for {net members} $groups {
    set xs [lmap name $members {lindex [centre $name] 0}]
    set ys [lmap name $members {lindex [centre $name] 1}]
    lappend points [list $net [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  }
  set order {}
  set forward 1
  foreach net [serpentine_points $points $from $to] {
    set members [dict get $groups $net]
    set xs [lmap name $members {lindex [centre $name] 0}]
    set low [tcl::mathfunc::min {*}$xs]
    set high [tcl::mathfunc::max {*}$xs]
    lappend order {*}[expr {$forward ? [serpentine $members $low $high] : [serpentine $members $high $low]}]
    set forward [expr {!$forward}]
  }
  puts "[llength $names] flops under [dict size $groups] clock nets"
  return $order
}

# Cut each domain into bands of equal flop counts, lowest first
# With scan_by_gate the bands are runs of the gate by gate order instead.
if {![info exists scan_by_gate]} {
  set scan_by_gate 0
}
set chains {}
set next 0
dict for {clock names} $domains {
  set count [dict get $shares $clock]
  if {$scan_by_gate} {
    lassign [port_position "scan_in\[[lindex $own_bits $next]\]"] from
    set xs [lmap name $names {lindex [centre $name] 0}]
    set to [expr {abs($from - [tcl::mathfunc::min {*}$xs]) < abs($from - [tcl::mathfunc::max {*}$xs]) ? [tcl::mathfunc::max {*}$xs] : [tcl::mathfunc::min {*}$xs]}]
    set order [by_gate $names $from $to]
    for {set index 0} {$index < $count} {incr index} {
      set first [expr {$index * [llength $order] / $count}]
      set last [expr {($index + 1) * [llength $order] / $count - 1}]
      lappend chains [list [lindex $own_bits $next] $clock [lrange $order $first $last] ordered]
      incr next
    }
    continue
  }
  set by_height [lsort -real -index 1 [lmap name $names {list $name [lindex [centre $name] 1]}]]
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * [llength $names] / $count}]
    set last [expr {($index + 1) * [llength $names] / $count - 1}]
    set band [lmap entry [lrange $by_height $first $last] {lindex $entry 0}]
    lappend chains [list [lindex $own_bits $next] $clock $band banded]
    incr next
  }
}

# Order each chain from its scan input to its scan output
# Where both ports lie on one side, the chain runs out along the lower half
# of its band and back along the upper half.
set ordered {}
foreach chain $chains {
  lassign $chain bit clock band kind
  if {$kind eq "ordered"} {
    # Start and end the chain at the flops nearest its ports
    # A run of the gate order can end across the level from its scan
    # output, and the partition's chain took 95 ps more to its pin at SS.
    # The clock tree stage keeps these two ends when it stitches the rest.
    foreach {port end} {scan_in 0 scan_out end} {
      lassign [port_position "${port}\[$bit\]"] port_x port_y
      set nearest ""
      foreach name [expr {$end eq "end" ? [lrange $band 1 end] : $band}] {
        lassign [centre $name] x y
        set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
          set nearest $name
          set nearest_distance $distance
        }
      }
      set band [lsearch -all -inline -not -exact $band $nearest]
      set band [expr {$end eq "end" ? [concat $band [list $nearest]] : [concat [list $nearest] $band]}]
    }
    lappend ordered [list $bit $clock $band]
    continue
  }
  lassign [port_position "scan_in\[$bit\]"] in_x
  lassign [port_position "scan_out\[$bit\]"] out_x
  set xs [lmap name $band {lindex [centre $name] 0}]
  set near [expr {abs($in_x - [tcl::mathfunc::min {*}$xs]) < abs($in_x - [tcl::mathfunc::max {*}$xs]) ? [tcl::mathfunc::min {*}$xs] : [tcl::mathfunc::max {*}$xs]}]
  set far [expr {$near == [tcl::mathfunc::min {*}$xs] ? [tcl::mathfunc::max {*}$xs] : [tcl::mathfunc::min {*}$xs]}]
  if {abs($in_x - $out_x) < 0.25 * abs($far - $near)} {
    set by_height [lsort -real -index 1 [lmap name $band {list $name [lindex [centre $name] 1]}]]
    set half [expr {[llength $band] / 2}]
    set out [lmap entry [lrange $by_height 0 [expr {$half - 1}]] {lindex $entry 0}]
    set back [lmap entry [lrange $by_height $half end] {lindex $entry 0}]
    set order [concat [serpentine $out $near $far] [serpentine $back $far $near]]
  } else {
    set order [serpentine $band $in_x $out_x]
  }
  lappend ordered [list $bit $clock $order]
}

# Free the scan outputs from the constant that the RTL gives them
set tie_nets {}
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    set net [$bterm getNet]
    if {[lsearch $tie_nets $net] < 0} {
      lappend tie_nets $net
    }
    $bterm disconnect
  }
}
foreach net $tie_nets {
  if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] != 1} {
    utl::error FLW 11 "scan outputs share net [$net getName] with other loads"
  }
  set tie [[lindex [$net getITerms] 0] getInst]
  odb::dbInst_destroy $tie
  odb::dbNet_destroy $net
}

# Buffer a scan port beside its pin
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_$primary_vt]
proc port_buffer {port} {
  set name [regsub -all {[^A-Za-z0-9]+} $port _]buffer
  set inst [odb::dbInst_create $::block $::buffer_master $name]
  lassign [port_position $port] x y
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Return the net on an output pin, made for it if the pin drives nothing yet
# A flop's QN keeps its functional net, which then also feeds the next SI.
proc output_net {iterm name} {
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create $::block $name]
  }
  return [$iterm getNet]
}

# Connect a scan output port, through its buffer, to the end of a chain
proc drive_output {bit source} {
  set port "scan_out\[$bit\]"
  set buffer [port_buffer $port]
  [$buffer findITerm A] connect [output_net $source "scan_out_${bit}_chain"]
  set net [odb::dbNet_create $::block $port]
  [$::block findBTerm $port] connect $net
  [$buffer findITerm Y] connect $net
}

# Stitch the level's own chains
# SDFH has only QN, so every stage inverts the shifted data.
foreach chain $ordered {
  lassign $chain bit clock order
  set hops 0.0
  lassign [port_position "scan_in\[$bit\]"] last_x last_y
  foreach name [concat $order [list "scan_out\[$bit\]"]] {
    lassign [expr {[string match scan_out* $name] ? [port_position $name] : [centre $name]}] x y
    set hops [expr {$hops + abs($x - $last_x) + abs($y - $last_y)}]
    lassign [list $x $y] last_x last_y
  }
  puts [format "chain %d: %d flops, %.0f um from scan_in to scan_out" $bit [llength $order] $hops]
  set port "scan_in\[$bit\]"
  set buffer [port_buffer $port]
  [$buffer findITerm A] connect [[$block findBTerm $port] getNet]
  set source [$buffer findITerm Y]
  foreach name $order {
    set net [output_net $source "scan_${bit}_[regsub -all {[^A-Za-z0-9]+} $name _]"]
    [[$block findInst $name] findITerm SI] connect $net
    set source [[$block findInst $name] findITerm QN]
  }
  drive_output $bit $source
}

# Pass the partitions' chains to their scan outputs
dict for {bit partition} $through {
  lassign $partition name partition_bit
  drive_output $bit [[$block findInst $name] findITerm "scan_out\[$partition_bit\]"]
}

# Legalize, then buffer the long scan nets and the scan enable tree
# The functional constraints hold scan enable at 0, and repair skips a
# constant net, so the case analysis is lifted for the repair.
detailed_placement
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
write_db $build_dir/scan.odb

# Trace each chain through its flops and any buffers that repair added
proc next_stage {net bit} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq "scan_out\[$bit\]"} {
      return end
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set found [next_stage [[$inst findITerm Y] getNet] $bit]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}
foreach chain $ordered {
  lassign $chain bit clock order
  set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
  set traced {}
  while {[set stage [next_stage $net $bit]] ni {"" end}} {
    lappend traced [[$stage getInst] getName]
    set net [[[$stage getInst] findITerm QN] getNet]
  }
  if {$stage eq "" || $traced ne $order} {
    utl::error FLW 13 "chain $bit breaks after [llength $traced] of [llength $order] flops"
  }
}

# Write the chain list for the shift simulation
# A partition's chain is listed with the length, first and last flop of the
# partition's own list, under the partition's instance name.
proc plain_name {name} {
  return [string map [list [format %c 92] {}] $name]
}
set report [open $report_dir/scan_chains.txt w]
puts $report [format "%-7s %-6s %6s %-9s %s" "# chain" clock length inverted "first flop, last flop"]
foreach chain $ordered {
  lassign $chain bit clock order
  puts $report [format "%-7s %-6s %6d %-9s %s %s" $bit $clock [llength $order] \
    [expr {[llength $order] % 2 ? "yes" : "no"}] [plain_name [lindex $order 0]] [plain_name [lindex $order end]]]
}
dict for {bit partition} $through {
  lassign $partition name partition_bit
  set module [[[$block findInst $name] getMaster] getName]
  set stream [open build/$module/reports/scan_chains.txt]
  foreach line [split [read $stream] "\n"] {
    if {[lindex $line 0] eq $partition_bit} {
      lassign $line - clock length inverted first last
      puts $report [format "%-7s %-6s %6d %-9s %s %s" $bit $clock $length $inverted $name/$first $name/$last]
    }
  }
  close $stream
}
close $report
puts [exec cat $report_dir/scan_chains.txt]

# Report setup at the slow corner with ideal clocks
report_worst_slack -max -digits 1
report_tns -digits 1
report_runtime scan
