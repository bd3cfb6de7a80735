# Clock tree synthesis
source flow/settings/openroad.tcl
read_corners {SS FF}
read_db $build_dir/scan.odb
set_parasitics
set_dont_use $dont_use_cells
unset_dont_use $hold_cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A buffer is unloaded when its output drives nothing or only the tree
# builder's dummy loads, which go with it. Spare buffers stay.
proc dummy_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      if {![string match clkload* [[$iterm getInst] getName]]} {
        return ""
      }
      lappend loads [$iterm getInst]
    }
  }
  if {[llength [$net getBTerms]]} {
    return ""
  }
  return [list $loads]
}
proc remove_unloaded_buffers {} {
  set removed 0
  while {1} {
    set found {}
    foreach inst [$::block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
        continue
      }
      set net [[$inst findITerm Y] getNet]
      if {$net eq "NULL"} {
        lappend found [list $inst {}]
      } elseif {[set loads [dummy_loads $net]] ne ""} {
        lappend found [list $inst [lindex $loads 0]]
      }
    }
    if {![llength $found]} {
      return $removed
    }
    foreach entry $found {
      lassign $entry inst loads
      set output [[$inst findITerm Y] getNet]
      foreach load $loads {
        odb::dbInst_destroy $load
      }
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr removed
    }
  }
}

# Return the timer's pin of a database pin, whatever characters its name holds
proc timer_pin {iterm} {
  set inst [$iterm getInst]
  foreach cell [get_cells -filter "ref_name == [[$inst getMaster] getName]" *] {
    if {[sta::sta_to_db_inst $cell] eq $inst} {
      return [get_pins -of_objects $cell -filter "name == [[$iterm getMTerm] getName]"]
    }
  }
  utl::error FLW 15 "no timer pin for [$inst getName]/[[$iterm getMTerm] getName]"
}

# Estimate clock wires on the layer they will take
# The platform's clock estimate is 51 ohm/um, against 19 on M5.
set_wire_rc -clock -layer $clock_layer
set_routing_layers -clock $clock_layers -signal $signal_layers
read_sdc flow/sdc/${level}_func.sdc

# Report the distance from the clock pin to each gate it drives directly
set clock_pin [$block findBTerm clk]
set pin_box [$clock_pin getBBox]
foreach iterm [[$clock_pin getNet] getITerms] {
  if {![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    continue
  }
  set box [[$iterm getInst] getBBox]
  puts [format "%s/%s is %.1f um from the clock pin" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [expr {(abs([$box xMin] - [$pin_box xMin]) + abs([$box yMin] - [$pin_box yMin])) / double($dbu)}]]
}

# Take the partitions off the tree builder's net
# The tree builder clocks a partition through its macro tree and delays its
# own registers' tree by the partition's insertion below the branch points,
# where the derates apply to every path between two branches. The partitions
# get a trunk of their own after the tree is built instead.
set partition_nets {}
if {$partition_trunk} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $black_boxes} {
      set iterm [$inst findITerm clk]
      dict set partition_nets [$inst getName] [$iterm getNet]
      $iterm disconnect
    }
  }
}

# Build the tree for the slow corner
# In the partition, sink clustering is left off, since its extra level of leaf
# buffers cost about 40 ps of insertion delay there.
clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf $clock_root_buffer \
  -repair_clock_nets \
  {*}$cts_options

# Legalize the tree's buffers
detailed_placement
estimate_parasitics -placement

# Propagate the clocks through the built tree
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Return the mean slow-corner arrival at the registers below each clock gate
# and at each partition's registers, keyed by the pin that feeds them.
# A partition's registers take its view's insertion delay after its pin, and
# count partition_lead earlier, so that the top's registers are balanced that
# much ahead of them.
proc branch_arrivals {} {
  global partition_insertion sink_cluster_diameter partition_lead
  set times {}
  set leaves {}
  set leaf_clocks {}
  dict for {clock pins} [::clock_arrival::latencies] {
    set clock_name $clock
    dict for {pin corners} $pins {
      set cell [$pin instance]
      set master [get_property $cell ref_name]
      set time [sta::time_sta_ui [dict get $corners SS]]
      if {[dict exists $partition_insertion $master]} {
        dict lappend times $pin [expr {$time + [dict get $partition_insertion $master] - $partition_lead}]
        dict set ::branch_clocks $pin $clock_name
        continue
      }
      # A memory macro counts as a register behind its gate. Left out, the
      # segment table and the clamp counts stayed on the tree builder's macro
      # tree, clocked with the partitions' pins some 250 ps before the top's
      # registers, and their read data took most of 2,035 hold buffers.
      # Its gate is balanced to clock it macro_advance ahead of the registers,
      # which its 50 ps input hold needs, and sets no target for the others.
      set macro [[[sta::sta_to_db_inst $cell] getMaster] isBlock]
      # A register that no gate clocks counts with the others of its leaf net
      set leaf [get_nets -of_objects $pin]
      set net $leaf
      set gated 0
      for {set depth 0} {$depth < 20} {incr depth} {
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {![llength $driver]} {
          break
        }
        set gate [get_cells -of_objects $driver]
        if {[string match ICG* [get_property $gate ref_name]]} {
          dict lappend times [get_pins -of_objects $gate -filter "name == CLK"] $time
          dict set ::branch_clocks [get_pins -of_objects $gate -filter "name == CLK"] $clock_name
          if {$macro} {
            dict set ::macro_branches [get_pins -of_objects $gate -filter "name == CLK"] 1
          }
          set gated 1
          break
        }
        set net [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == input"]]
      }
      if {!$gated} {
        dict lappend leaves [get_full_name $leaf] [list $pin $time]
        dict set leaf_clocks [get_full_name $leaf] $clock_name
      }
    }
  }

  # Split each leaf's ungated registers into clusters of the tree's diameter
  # A delay buffer takes the place of the leaf buffer at the centre of its
  # loads. One buffer for a whole leaf drove registers 70 um apart at 72 ps of
  # clock slew, against 60 ps.
  dict for {leaf members} $leaves {
    set clusters {}
    foreach member [lsort -real -index 2 [lmap member $members {concat $member [pin_location [lindex $member 0]]}]] {
      lassign $member pin time x y
      set placed 0
      for {set index 0} {$index < [llength $clusters]} {incr index} {
        lassign [lindex $clusters $index] xmin ymin xmax ymax
        set xmin [expr {min($xmin, $x)}]
        set ymin [expr {min($ymin, $y)}]
        set xmax [expr {max($xmax, $x)}]
        set ymax [expr {max($ymax, $y)}]
        if {$xmax - $xmin + $ymax - $ymin <= $sink_cluster_diameter} {
          lset clusters $index [list $xmin $ymin $xmax $ymax]
          set placed 1
          break
        }
      }
      if {!$placed} {
        set index [llength $clusters]
        lappend clusters [list $x $y $x $y]
      }
      dict lappend times $leaf/$index $time
      dict lappend ::ungated_pins $leaf/$index $pin
      dict set ::branch_clocks $leaf/$index [dict get $leaf_clocks $leaf]
    }
  }
  return [dict map {pin values} $times {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
}

# Return the hub above a branch, if there is one
proc branch_hub {key} {
  set pin [expr {[dict exists $::ungated_pins $key] ? [lindex [dict get $::ungated_pins $key] 0] : $key}]
  set net [[sta::sta_to_db_pin $pin] getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match clock_hub* [$inst getName]]} {
      return $inst
    }
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Return the location of a pin's cell in microns
proc pin_location {pin} {
  set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# Balance the gated branches and the partitions to the latest of their clock
# The tree builder balances each gate's tree on its own, which left the
# branches of the top level over 100 ps apart. Buffers ahead of an early
# branch's gate, or of a partition's clock pin, delay it to the latest branch
# of its clock. Each clock is balanced on its own, since a fabric branch
# padded to the core's latest carried 20 buffers that its port paths did not
# share, and the delay between the clocks goes to the root of the shorter.
set partition_insertion {}
foreach name $black_boxes {
  set stream [open build/$name/${name}_SS.lib]
  set insertion [regexp -all -inline {max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} [read $stream]]
  close $stream
  dict set partition_insertion $name [lindex $insertion 1]
}
# Drive the clock gates from hubs
# The tree builder clusters the gates four at a time over the whole die, so
# the gates of consecutive stages in the west bay parted near the root and
# every path between them saw the derates on some 200 ps of unshared tree at
# FF. The gates of the core clock, and the root of the ungated registers'
# tree, are taken off the builder's tree instead and grouped by place, each
# group on one hub buffer at its centre, and the hubs on the clock root.
if {[dict size $partition_nets]} {
  set root_net [lindex [dict values $partition_nets] 0]
}
set hubs {}
if {$gate_hubs} {
  # Walk the builder's tree down from the root to the gates and to the leaf
  # buffers of the ungated registers
  set sinks {}
  set nets [list $root_net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        lappend sinks $iterm
      } elseif {[string match BUF* $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} {
          continue
        }
        set leaf 0
        foreach load [$output getITerms] {
          set load_master [[$load getInst] getMaster]
          if {[$load isInputSignal] && [$load_master isSequential] && ![string match ICG* [$load_master getName]]} {
            set leaf 1
          }
        }
        if {$leaf} {
          lappend sinks $iterm
        }
        lappend nets $output
      }
    }
  }
  foreach iterm $sinks {
    $iterm disconnect
  }
  set removed [remove_unloaded_buffers]

  # Group the sinks by place, nearest the clock input first
  set points [lmap iterm $sinks {
    set box [[$iterm getInst] getBBox]
    list $iterm [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]
  }]
  set clusters [group_by_place $points $hub_diameter $hub_size]

  # Hang each group on a hub at its centre
  foreach iterm $sinks {
    $iterm connect $root_net
  }
  estimate_parasitics -placement
  foreach cluster $clusters {
    lassign $cluster xmin ymin xmax ymax members
    set pins [lmap iterm $members {timer_pin $iterm}]
    set name clock_hub_[llength $hubs]
    insert_buffer -buffer_cell $hub_buffer -net [$root_net getName] -load_pins $pins -buffer_name $name \
      -location [list [expr {($xmin + $xmax) / 2}] [expr {($ymin + $ymax) / 2}]]
    lappend hubs $name
  }
  puts [format "hung %d gates and tree roots on %d hubs, removed %d tree buffers" [llength $sinks] [llength $hubs] $removed]
}

# Give the partitions their trunk
# The net repair first repeats the long wires to the hubs. A buffer beside
# the root's driver then drives a tap between each pair of facing partition
# pins, repeated every trunk_segment um, so that the registers' side of the
# root can be delayed alone.
if {[dict size $partition_nets]} {
  repair_clock_nets
  estimate_parasitics -placement
  set root_loads [lmap iterm [$root_net getITerms] {
    if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    timer_pin $iterm
  }]
  puts "root of the registers' tree: [lmap pin $root_loads {get_full_name $pin}]"
  set loads {}
  dict for {name net} $partition_nets {
    [[$block findInst $name] findITerm clk] connect $net
    lappend loads [get_pins $name/clk]
  }
  estimate_parasitics -placement
  if {[$root_net getFirstOutput] ne "NULL"} {
    set box [[[$root_net getFirstOutput] getInst] getBBox]
  } else {
    set box [[lindex [$root_net getBTerms] 0] getBBox]
  }
  insert_buffer -buffer_cell $clock_root_buffer -net [$root_net getName] -load_pins $loads -buffer_name partition_trunk \
    -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]

  # Tap each pair of facing partitions between their pins
  set pairs {}
  foreach pin $loads {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    dict lappend pairs [expr {round([$box xMin] / double($dbu) / 50.0)}] [list $pin [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  }
  set trunk_box [[sta::sta_to_db_inst [get_cells partition_trunk*]] getBBox]
  set trunk_x [expr {[$trunk_box xMin] / double($dbu)}]
  set trunk_y [expr {[$trunk_box yMin] / double($dbu)}]
  set taps 0
  foreach column [lsort -integer [dict keys $pairs]] {
    set members [dict get $pairs $column]
    set xs [lmap member $members {lindex $member 1}]
    set ys [lmap member $members {lindex $member 2}]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    insert_buffer -buffer_cell $clock_root_buffer -load_pins [lmap member $members {lindex $member 0}] \
      -buffer_name partition_tap_$taps -location [list $x $y]
    set load [get_pins -of_objects [get_cells partition_tap_$taps*] -filter "direction == input"]
    set distance [expr {abs($x - $trunk_x) + abs($y - $trunk_y)}]
    set segments [expr {int(ceil($distance / $trunk_segment))}]
    for {set segment [expr {$segments - 1}]} {$segment > 0} {incr segment -1} {
      set fraction [expr {double($segment) / $segments}]
      insert_buffer -buffer_cell $clock_root_buffer -load_pins $load -buffer_name partition_repeater_${taps}_$segment \
        -location [list [expr {$trunk_x + ($x - $trunk_x) * $fraction}] [expr {$trunk_y + ($y - $trunk_y) * $fraction}]]
      set load [get_pins -of_objects [get_cells partition_repeater_${taps}_$segment*] -filter "direction == input"]
    }
    incr taps
  }
  detailed_placement
  estimate_parasitics -placement

  # Delay the registers' whole tree to the partitions
  # A chain at the root of the tree, which every register path shares, brings
  # the latest register branch to the latest partition, so the branches below
  # need only the delay that their own trees differ by.
  set added 0
  while {1} {
    set ::ungated_pins {}
    set ::macro_branches {}
    set ::branch_clocks {}
    set arrivals [branch_arrivals]
    set partition_latest 0
    set register_latest 0
    set partition_clock [dict get $::branch_clocks [lindex $loads 0]]
    dict for {pin time} $arrivals {
      if {[dict exists $::macro_branches $pin] || [dict get $::branch_clocks $pin] ne $partition_clock} {
        continue
      }
      if {$pin in $loads} {
        set partition_latest [expr {max($partition_latest, $time)}]
      } else {
        set register_latest [expr {max($register_latest, $time)}]
      }
    }
    if {$partition_latest - $register_latest < $root_delay_step / 2} {
      break
    }
    if {$added >= 30} {
      utl::error FLW 16 "root delay: 30 buffers leave the registers at $register_latest ps, the partitions at $partition_latest ps"
    }
    insert_buffer -buffer_cell $clock_root_buffer -load_pins $root_loads -buffer_name clock_root_delay_$added
    estimate_parasitics -placement
    incr added
  }
  puts [format "root delay: %d buffers, latest register branch %.1f ps, latest partition %.1f ps at SS" \
    $added $register_latest $partition_latest]
}

set balanced 0
if {$balance_branches} {
  for {set pass 0} {$pass < 3} {incr pass} {
    set ::ungated_pins {}
    set ::macro_branches {}
    set ::branch_clocks {}
    set arrivals [branch_arrivals]
    set latest {}
    dict for {pin time} $arrivals {
      set clock [dict get $::branch_clocks $pin]
      if {![dict exists $::macro_branches $pin] && (![dict exists $latest $clock] || $time > [dict get $latest $clock])} {
        dict set latest $clock $time
      }
    }
    set added 0
    if {$pass == 0} {
      set ranked [lsort -real -decreasing -stride 2 -index 1 $arrivals]
      puts [format "%d branches before balancing, median %.1f ps at SS, latest:" [dict size $arrivals] \
        [lindex $ranked [expr {[dict size $arrivals] / 2 * 2 + 1}]]]
      foreach {pin time} [lrange $ranked 0 23] {
        puts [format "  %-60s %7.1f" [expr {[string match _* $pin] ? [get_full_name $pin] : $pin}] $time]
      }
    }
    set counts {}
    set shared {}
    dict for {pin time} $arrivals {
      set target [dict get $latest [dict get $::branch_clocks $pin]]
      if {[dict exists $::macro_branches $pin]} {
        set target [expr {$target - $macro_advance}]
      }
      dict set counts $pin [expr {max(0, round(($target - $time) / $delay_step))}]
      set hub [branch_hub $pin]
      if {$hub ne ""} {
        dict set shared $hub [expr {[dict exists $shared $hub] ? min([dict get $shared $hub], [dict get $counts $pin]) : [dict get $counts $pin]}]
      }
    }

    # Put the delay that all branches of a hub need ahead of the hub
    dict for {hub count} $shared {
      set hub_input [timer_pin [$hub findITerm A]]
      for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell $delay_buffer -load_pins $hub_input -buffer_name clock_balance_$balanced
        incr added
        incr balanced
      }
    }
    dict for {pin time} $arrivals {
      set count [dict get $counts $pin]
      set hub [branch_hub $pin]
      if {$hub ne ""} {
        set count [expr {$count - [dict get $shared $hub]}]
      }
      for {set index 0} {$index < $count} {incr index} {
        set loads [expr {[dict exists $::ungated_pins $pin] ? [dict get $::ungated_pins $pin] : [list $pin]}]
        insert_buffer -buffer_cell $delay_buffer -load_pins $loads -buffer_name clock_balance_$balanced
        incr added
        incr balanced
      }
    }
    estimate_parasitics -placement
    puts [format "balance pass %d: %d buffers towards %s ps" $pass $added \
      [join [lmap {clock time} $latest {format "%.1f (%s)" $time $clock}] ", "]]
    if {!$added} {
      break
    }
  }
}

# Delay a clock's tree to the insertion of another
# In shift mode both clock ports carry the shift clock, and the paths that
# cross between the domains are timed for hold. A chain of buffers at the
# root of the shorter tree brings its insertion to that of the longer one,
# so that those paths see only the skew between the trees.
foreach {short long} $delayed_clocks {
  set net [[$block findBTerm $short] getNet]
  set gap [expr {[mean_clock_arrival $long SS] - [mean_clock_arrival $short SS]}]
  set added 0
  while {$gap > $delay_step / 2} {
    insert_buffer -buffer_cell $delay_buffer -net [$net getName] -buffer_name ${short}_delay_$added
    estimate_parasitics -placement
    set gap [expr {[mean_clock_arrival $long SS] - [mean_clock_arrival $short SS]}]
    incr added
  }
  puts [format "delayed %s by %d buffers to %.1f ps from %s" $short $added $gap $long]
}

# Clock the memory macros ahead of the registers
# A macro's inputs need 50 ps of hold at every corner, against the 30 ps
# clock-to-output of a scan flop, while its address and data paths keep over
# 300 ps of setup. The gate of each macro takes its clock ahead of the tree
# builder's delay buffers, and each macro pin gets a buffer of its own on the
# gate's output in place of the gate's two-level tree.
if {$macros_on_gates} {
  set gates {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] in $black_boxes} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "CLOCK" && ![string match *clk [[$iterm getMTerm] getName]]} {
        continue
      }
      set net [$iterm getNet]
      while {$net ne "NULL" && [$net getFirstOutput] ne "NULL" &&
             [string match BUF* [[[[$net getFirstOutput] getInst] getMaster] getName]]} {
        set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
      }
      if {$net eq "NULL" || [$net getFirstOutput] eq "NULL" || $net eq [$iterm getNet]} {
        continue
      }
      set gate [[$net getFirstOutput] getInst]
      if {![string match ICG* [[$gate getMaster] getName]]} {
        continue
      }
      dict lappend gates [$gate getName] $iterm
    }
  }
  set moved 0
  dict for {name iterms} $gates {
    set gate [$block findInst $name]
    set clock_iterm [$gate findITerm CLK]
    set net [$clock_iterm getNet]
    while {[$net getFirstOutput] ne "NULL" && [string match delaybuf* [[[$net getFirstOutput] getInst] getName]]} {
      set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
    }
    if {$net ne [$clock_iterm getNet]} {
      $clock_iterm disconnect
      $clock_iterm connect $net
    }
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect [[$gate findITerm GCLK] getNet]
      incr moved
    }
  }
  set removed [remove_unloaded_buffers]
  estimate_parasitics -placement
  dict for {name iterms} $gates {
    foreach iterm $iterms {
      set box [$iterm getBBox]
      set pin [timer_pin $iterm]
      insert_buffer -buffer_cell $clock_root_buffer -load_pins $pin -buffer_name macro_clock_$moved \
        -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
      incr moved
    }
  }
  puts "hung [dict size $gates] macro gates ahead of the tree's delay buffers, removed $removed buffers"
}

# Stitch each chain again, leaf by leaf
# A shift link between two leaves of the tree sees the derates on every
# buffer that the leaves don't share, and failed hold at most such links. The
# chains keep their flops, and their first and last flop, and the flops of
# each leaf now follow one another, nearest first.
proc leaf_net {name} {
  return [[[$::block findInst $name] findITerm CLK] getNet]
}
proc chain_flops {port} {
  set flops {}
  set net [[$::block findBTerm $port] getNet]
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
          set found [chain_flops_from [[$inst findITerm Y] getNet]]
          if {$found ne ""} {
            set next $found
            break
          }
        }
      }
    }
    if {$next eq ""} {
      return $flops
    }
    lappend flops [$next getName]
    set net [[$next findITerm QN] getNet]
    if {$net eq "NULL"} {
      return $flops
    }
  }
}
proc chain_flops_from {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set found [chain_flops_from [[$inst findITerm Y] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}
proc by_leaf {flops} {
  set first [lindex $flops 0]
  set last [lindex $flops end]
  set groups [dict create]
  foreach name [lrange $flops 1 end-1] {
    dict lappend groups [leaf_net $name] $name
  }
  set order [list $first]
  set leaves [dict keys $groups]
  set first_leaf [leaf_net $first]
  set last_leaf [leaf_net $last]
  if {[dict exists $groups $first_leaf]} {
    set leaves [concat [list $first_leaf] [lsearch -all -inline -not -exact $leaves $first_leaf]]
  }
  if {$last_leaf ne $first_leaf && [dict exists $groups $last_leaf]} {
    set leaves [concat [lsearch -all -inline -not -exact $leaves $last_leaf] [list $last_leaf]]
  }
  foreach leaf $leaves {
    set left [dict get $groups $leaf]
    while {[llength $left]} {
      lassign [centre [lindex $order end]] x y
      set best 0
      set best_distance ""
      for {set index 0} {$index < [llength $left]} {incr index} {
        lassign [centre [lindex $left $index]] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
      }
      lappend order [lindex $left $best]
      set left [lreplace $left $best $best]
    }
  }
  if {[llength $flops] > 1} {
    lappend order $last
  }
  return $order
}
proc centre {name} {
  set box [[$::block findInst $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}
proc leaf_changes {flops} {
  set changes 0
  for {set index 1} {$index < [llength $flops]} {incr index} {
    if {[leaf_net [lindex $flops $index]] ne [leaf_net [lindex $flops [expr {$index - 1}]]]} {
      incr changes
    }
  }
  return $changes
}
if {$chains_by_leaf} {
  set before 0
  set after 0
  set chains {}
  foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]]} {
      continue
    }
    set flops [chain_flops [$bterm getName]]
    if {[llength $flops] < 3} {
      continue
    }
    dict set chains [$bterm getName] [list $flops [by_leaf $flops]]
  }
  dict for {port orders} $chains {
    lassign $orders flops order
    incr before [leaf_changes $flops]
    incr after [leaf_changes $order]
    foreach name [lrange $flops 1 end] {
      [[$block findInst $name] findITerm SI] disconnect
    }
  }
  puts "removed [remove_unloaded_buffers] scan buffers"
  dict for {port orders} $chains {
    lassign $orders flops order
    for {set index 1} {$index < [llength $order]} {incr index} {
      set source [[$block findInst [lindex $order [expr {$index - 1}]]] findITerm QN]
      if {[$source getNet] eq "NULL"} {
        $source connect [odb::dbNet_create $block "scan_link_[regsub -all {[^A-Za-z0-9]+} [lindex $order $index] _]"]
      }
      [[$block findInst [lindex $order $index]] findITerm SI] connect [$source getNet]
    }
    set traced [chain_flops $port]
    if {[lsort $traced] ne [lsort $flops] || [lindex $traced 0] ne [lindex $flops 0] || [lindex $traced end] ne [lindex $flops end]} {
      utl::error FLW 14 "chain from $port has [llength $traced] flops after stitching, against [llength $flops]"
    }
  }
  puts "chains stitched by leaf: $before links between leaves before, $after after"
}

detailed_placement
estimate_parasitics -placement

# Read the constraints again with the finished tree
# Port delays now count from the mean arrival at the registers, through a
# register that stays nearest to it.
set ::clock_tree_built 1
read_sdc flow/sdc/${level}_func.sdc
estimate_parasitics -placement
constrain_partition_budgets
report_timing_summary $report_dir/cts_tree.txt

# Keep the spare clock gates from repair now that the tree is built
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}

# Repair setup, then hold with a margin, at both corners
# The shift paths into SI are timed with scan enable held low, and the hold
# margin covers the shift mode's port delays, which equal the functional ones.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
write_db $build_dir/cts.odb

# Report the tree and the timing of the functional mode
report_timing_summary $report_dir/cts_timing.txt
report_runtime "clock tree"
