# Block figures
source flow/settings/openroad.tcl
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "final"}]

# Check the inputs
foreach file [list $build_dir/$database.odb $build_dir/$database.spef] {
  if {![file exists $file]} {
    error "$file not found"
  }
}

# Read the layout at both corners
puts "reading $level $database at SS and FF"
read_corners {SS FF}
read_db $build_dir/$database.odb
read_spef -corner SS $build_dir/$database.spef
read_spef -corner FF $build_dir/$database.spef
set ::clock_tree_built 1
read_sdc flow/sdc/${level}_func.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Return the area of an instance's cell in um2
proc master_area {inst} {
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) * [$master getHeight] / ($::dbu * $::dbu)}]
}

# Count placed standard cells, taps, ties and spares included, fill left out
# Memory macros and partition instances are counted together as macros.
puts "counting the placed instances"
set placed 0
set macros 0
set cell_area 0.0
set hold_buffers 0
set spares 0
set spare_area 0.0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr hold_buffers
  }
  set master [$inst getMaster]
  if {![$inst isPlaced] || [$master isFiller]} {
    continue
  }
  if {[$master isBlock]} {
    incr macros
    continue
  }
  incr placed
  set cell_area [expr {$cell_area + [master_area $inst]}]
  if {[string match spare_* [$inst getName]]} {
    incr spares
    set spare_area [expr {$spare_area + [master_area $inst]}]
  }
}

# Walk each clock from its port to the clock pins of its sinks
# A cell that passes the clock on but is not a buffer, inverter or clock gate
# would hide the tree below it from the count, so it stops the script.
puts "walking the clock trees"
set tree_cells {}
set clock_gates {}
set spare_gates {}
foreach clock [all_clocks] {
  set nets {}
  foreach source [get_property $clock sources] {
    lappend nets [[$source term] net]
  }
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      if {[dict exists $tree_cells $name] || [dict exists $clock_gates $name]} {
        continue
      }
      set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
      if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        dict set tree_cells $name [master_area [sta::sta_to_db_inst $cell]]
      } elseif {[get_property $cell is_clock_gate]} {
        dict set clock_gates $name [get_name $clock]
        if {[string match spare_* $name]} {
          dict set spare_gates $name 1
        }
      } elseif {[get_property $pin is_clock]} {
        continue
      } else {
        foreach output $outputs {
          if {[sta::is_clock $output]} {
            error "[get_name $clock] passes through $name ([get_property $cell ref_name]), which is not a buffer, inverter or clock gate"
          }
        }
        continue
      }
      # Skip open outputs
      # The dummy loads that the tree builder adds (clkload) drive no net,
      # and OpenSTA then returns the handle NULL.
      foreach output $outputs {
        set next [get_nets -quiet -of_objects $output]
        if {$next ne "NULL"} {
          lappend nets $next
        }
      }
    }
  }
  puts [format "  %s: %d tree cells and %d clock gates so far" [get_name $clock] [dict size $tree_cells] \
    [dict size $clock_gates]]
}
set tree_area [tcl::mathop::+ 0.0 {*}[dict values $tree_cells]]

# Collect the clock arrival at the registers of clk
# Macro and partition clock pins are left out, as in the timing reports.
puts "timing the clock arrivals"
source /opt/signoff/sdc.tcl
set arrivals {}
dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    continue
  }
  dict for {corner time} $corners {
    dict lappend arrivals $corner [sta::time_sta_ui $time]
  }
}
foreach corner {SS FF} {
  if {![dict exists $arrivals $corner]} {
    error "clk reaches no register at $corner"
  }
}

# Report the figures
# Spare cells count in the placed instances and the cell area, and spare
# clock gates, which clock no register, stay out of the clock gates.
puts "spare cells are in placed_instances and cell_area_um2, spare clock gates are not in clock_gates"
puts "figure placed_instances $placed"
puts "figure spare_instances $spares"
puts "figure macros $macros"
puts [format "figure cell_area_um2 %.2f" $cell_area]
puts [format "figure spare_area_um2 %.2f" $spare_area]
puts "figure hold_buffers $hold_buffers"
puts "figure clock_tree_cells [dict size $tree_cells]"
puts "figure clock_gates [expr {[dict size $clock_gates] - [dict size $spare_gates]}]"
puts "figure spare_clock_gates [dict size $spare_gates]"
puts [format "figure clock_tree_area_um2 %.2f" $tree_area]
foreach corner {SS FF} {
  set times [dict get $arrivals $corner]
  puts [format "figure insertion_%s_ps %.1f" $corner [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
  puts [format "figure insertion_min_%s_ps %.1f" $corner [tcl::mathfunc::min {*}$times]]
  puts [format "figure insertion_max_%s_ps %.1f" $corner [tcl::mathfunc::max {*}$times]]
}
report_runtime "block figures of $level $database"
