# Hold buffer causes
source flow/settings/openroad.tcl
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "final"}]
read_libraries FF
read_db $build_dir/$database.odb
read_spef $build_dir/$database.spef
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
  if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
    return partition
  }
  return register:[get_property $pin lib_pin_name]
}

# Return the cause of a buffer's earliest path at FF
proc cause {start end} {
  if {[string match port:ing_* $start]} {
    return "ingress ports"
  }
  if {[string match port:* $start]} {
    return "other input ports"
  }
  if {$start eq "partition"} {
    return "partition responses"
  }
  if {$end eq "register:SI"} {
    return "shift paths into SI"
  }
  if {$end eq "partition"} {
    return "requests into partitions"
  }
  if {[string match register:* $end]} {
    return "register to register"
  }
  return "other"
}

# Trace each hold buffer's earliest path
set counts {}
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
  dict incr counts [cause [point_kind [get_property $path startpoint]] [point_kind [get_property $path endpoint]]]
}

# Report the counts
puts "hold buffers in $level $database: $total"
foreach {name count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
  puts [format "  %-28s %6d" $name $count]
}
