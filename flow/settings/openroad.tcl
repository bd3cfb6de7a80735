# OpenROAD session setup

source flow/settings/platform.tcl
set level $::env(LEVEL)
source flow/settings/$level.tcl
set build_dir build/$level
set report_dir $build_dir/reports
file mkdir $report_dir
set_thread_count 8
source $platform_dir/liberty_suppressions.tcl
source flow/budgets.tcl
suppress_message PPL 70

# Read the Liberty of one corner, standard cells first so that ps and fF are the units
proc read_libraries {corner} {
  global macro_libs
  set ::corners [list $corner]
  foreach lib [concat [stdcell_libs $corner] $macro_libs [partition_libs $corner]] {
    read_liberty $lib
  }
}

# Read the Liberty of several corners, the first of which the clock tree is built for
proc read_corners {corners} {
  global macro_libs
  set ::corners $corners
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat [stdcell_libs $corner] $macro_libs [partition_libs $corner]] {
      read_liberty -corner $corner $lib
    }
  }
}

# Read the technology and cell LEF for a session that starts from a netlist
proc read_lefs {} {
  global tech_lef stdcell_lefs macro_lefs
  read_lef $tech_lef
  foreach lef [concat $stdcell_lefs $macro_lefs [partition_lefs]] {
    read_lef $lef
  }
}

# Hardened partitions are read from their abstracts
proc partition_libs {corner} {
  global black_boxes
  set files {}
  foreach module $black_boxes {
    lappend files build/$module/${module}_$corner.lib
  }
  return $files
}

proc partition_lefs {} {
  global black_boxes
  set files {}
  foreach module $black_boxes {
    lappend files build/$module/$module.lef
  }
  return $files
}

# Set wire parasitics from the platform
# The platform gives M8 and M9 no resistance, which stops the drop analysis,
# so they take the values of the extraction rules.
proc set_parasitics {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# Place pins evenly along one die edge, each centred on a track of its layer
proc spread_pins {names edge from to layer} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]
  set width [expr {[$tech_layer getWidth] / double($dbu)}]
  if {$edge in {bottom top}} {
    lassign [$grid getGridPatternX 0] origin count pitch
    set size [list $width 0.192]
  } else {
    lassign [$grid getGridPatternY 0] origin count pitch
    set size [list 0.192 $width]
  }
  set origin [expr {$origin / double($dbu)}]
  set pitch [expr {$pitch / double($dbu)}]
  set step [expr {($to - $from) / [llength $names]}]
  set position [expr {$from + $step / 2}]
  foreach name $names {
    set track [expr {$origin + round(($position - $origin) / $pitch) * $pitch}]
    switch $edge {
      bottom { set location [list $track [expr {[$die yMin] / double($dbu)}]] }
      top { set location [list $track [expr {[$die yMax] / double($dbu)}]] }
      left { set location [list [expr {[$die xMin] / double($dbu)}] $track] }
      right { set location [list [expr {[$die xMax] / double($dbu)}] $track] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

# Return the bits of a bus from the highest down
proc bus {pattern} {
  return [lsort -dictionary -decreasing [lmap port [get_ports $pattern] {get_full_name $port}]]
}

# Report the run time of the stage
# Group points {item x y} by place, from the least x up
# A point joins the first group whose x and y spans, added, stay within the
# diameter with it, and which holds fewer than size points (0: no limit).
# Each group is {xmin ymin xmax ymax items}.
proc group_by_place {points diameter {size 0}} {
  set groups {}
  foreach point [lsort -real -index 1 $points] {
    lassign $point item x y
    set placed 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index] xmin ymin xmax ymax items
      if {$size > 0 && [llength $items] >= $size} {
        continue
      }
      set xmin [expr {min($xmin, $x)}]
      set ymin [expr {min($ymin, $y)}]
      set xmax [expr {max($xmax, $x)}]
      set ymax [expr {max($ymax, $y)}]
      if {$xmax - $xmin + $ymax - $ymin <= $diameter} {
        lset groups $index [list $xmin $ymin $xmax $ymax [concat $items [list $item]]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list $x $y $x $y [list $item]]
    }
  }
  return $groups
}

proc report_runtime {stage} {
  puts [format "%s finished in %.1f min" $stage [expr {([clock milliseconds] - $::stage_start) / 60000.0}]]
}
set stage_start [clock milliseconds]

# Write setup and hold of every corner, the clock skew and latency
proc report_timing_summary {file} {
  set stream [open $file w]
  puts $stream [format "%-8s %10s %10s %10s %10s" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    puts $stream [format "%-8s %10.1f %10.1f %10.1f %10.1f" $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
  close $stream
  puts [exec cat $file]
  report_clock_arrivals $file
  foreach corner $::corners {
    report_checks -path_delay max -scenes $corner -group_path_count 10 -format end -digits 1 >> $file
    report_checks -path_delay min -scenes $corner -group_path_count 10 -format end -digits 1 >> $file
  }
  report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $file
  report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $file
}

# Write the clock arrival at registers and at macro clock pins, for each clock and corner
proc report_clock_arrivals {file} {
  source /opt/signoff/sdc.tcl
  set arrivals {}
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      set kind [expr {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock] ? "macros" : "registers"}]
      dict for {corner time} $corners {
        dict lappend arrivals [list $clock $corner $kind] [sta::time_sta_ui $time]
      }
    }
  }
  set stream [open $file a]
  puts $stream [format "\n%-6s %-6s %-10s %6s %8s %8s %8s %8s" clock corner sinks count min mean max spread]
  dict for {key times} $arrivals {
    lassign $key clock corner kind
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set line [format "%-6s %-6s %-10s %6d %8.1f %8.1f %8.1f %8.1f" $clock $corner $kind [llength $times] $low $mean $high [expr {$high - $low}]]
    puts $stream $line
    puts $line
  }
  close $stream
}

# Count the markers in the router's report
proc router_markers {file} {
  if {![file exists $file]} {
    return 0
  }
  set stream [open $file]
  set markers [regexp -all -line {^violation type} [read $stream]]
  close $stream
  return $markers
}

# Time hold between the clocks as the shift mode does
# In shift mode both clock ports carry the shift clock. OpenSTA can't read a
# second SDC with reference pins in one session, so the functional
# constraints stay and the false hold paths between the clocks are lifted
# while the misses are counted and repaired.
proc cross_clock_hold {timed} {
  set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
  foreach from $clocks {
    foreach to $clocks {
      if {$from eq $to} {
        continue
      }
      if {$timed} {
        unset_path_exceptions -hold -from [get_clocks $from] -to [get_clocks $to]
      } else {
        set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
      }
    }
  }
}
