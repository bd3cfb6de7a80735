# Hold buffer causes
source flow/settings/openroad.tcl
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "final"}]
read_libraries FF
read_db $build_dir/$database.odb
if {[file exists $build_dir/$database.spef]} {
  read_spef $build_dir/$database.spef
} else {
  set_parasitics
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc flow/sdc/${level}_func.sdc
set_propagated_clock [all_clocks]

# Name the kind of a path's start or end point
proc point_kind {pin} {
  set name [get_full_name $pin]
  if {[get_property $pin is_port]} {
    return port:[regsub {\[.*} $name {}]
  }
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {$master in $::black_boxes} {
    return partition
  }
  if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
    return macro
  }
  return register:[get_property $pin lib_pin_name]
}

# Return the clock gate that drives a register's clock pin, or the tree root
proc clock_gate {register} {
  set clock_pin [get_pins -quiet -of_objects $register -filter "is_clock == 1"]
  if {![llength $clock_pin]} {
    return none
  }
  set net [get_nets -of_objects $clock_pin]
  for {set depth 0} {$depth < 30} {incr depth} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $driver]} {
      return root
    }
    set cell [get_cells -of_objects $driver]
    if {[string match ICG* [get_property $cell ref_name]]} {
      return [get_full_name $cell]
    }
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
  }
  return root
}

# Return the cause of a buffer's earliest path at FF
proc cause {path start end} {
  if {[string match port:ing_* $start]} {
    return "ingress ports"
  }
  if {[string match port:req_* $start]} {
    return "request ports"
  }
  if {[string match port:* $start]} {
    return "other input ports"
  }
  if {$start eq "partition"} {
    return "partition responses"
  }
  if {$start eq "macro"} {
    return "macro read data"
  }
  if {$end eq "macro"} {
    return "macro inputs"
  }
  if {$end eq "partition"} {
    return "requests into partitions"
  }
  set launch [clock_gate [get_cells -of_objects [get_property $path startpoint]]]
  set capture [clock_gate [get_cells -of_objects [get_property $path endpoint]]]
  set where [expr {$launch eq $capture ? "one clock gate" : "two clock gates"}]
  if {$launch ne $capture} {
    dict incr ::gate_pairs "[regsub {\.u_icg$} $launch {}] to [regsub {\.u_icg$} $capture {}]"
  }
  if {$end eq "register:SI"} {
    return "shift paths into SI, $where"
  }
  if {[string match register:* $end]} {
    return "register to register, $where"
  }
  return "other"
}

# Trace each hold buffer's earliest path
set counts {}
set gate_pairs {}
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  incr total
  set output [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
  set path [lindex [find_timing_paths -through $output -path_delay min -group_path_count 1] 0]
  if {$path eq ""} {
    dict incr counts "no timed path"
    continue
  }
  dict incr counts [cause $path [point_kind [get_property $path startpoint]] [point_kind [get_property $path endpoint]]]
}

# Count the flops, spares apart
# Spare flops have no functional paths, so they stay out of the flops that
# the hold buffers are set against.
set flops 0
set spare_flops 0
set spares 0
foreach inst [[ord::get_db_block] getInsts] {
  set spare [string match spare_* [$inst getName]]
  incr spares $spare
  if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    if {$spare} {
      incr spare_flops
    } else {
      incr flops
    }
  }
}

# Report the counts
puts [format "hold buffers in %s %s: %d for %d flops (%.2f a flop)" $level $database $total $flops \
  [expr {double($total) / $flops}]]
puts [format "  spare cells %d, none counted as hold buffers, and %d spare flops left out of the flops" \
  $spares $spare_flops]
foreach {name count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
  puts [format "  %-40s %6d" $name $count]
}

# Report the pairs of clock gates between which most buffers sit
puts "pairs of clock gates, launch to capture:"
foreach {name count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $gate_pairs] 0 23] {
  puts [format "  %-60s %6d" $name $count]
}
