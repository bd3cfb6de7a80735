# Budget constraints of the top's flow
source flow/settings/openroad.tcl
read_corners {SS FF}
read_db $build_dir/final.odb
read_spef -corner SS $build_dir/final.spef
read_spef -corner FF $build_dir/final.spef
set ::clock_tree_built 1
read_sdc flow/sdc/${level}_func.sdc

# Apply the flow's constraints, with the margin given to try a wrong one
# The expectation below keeps the margin of the settings.
set expected_margin $budget_margin
if {[info exists ::env(BUDGET_MARGIN)]} {
  set budget_margin $::env(BUDGET_MARGIN)
  puts "flow's budget margin set to $budget_margin ps, expected $expected_margin ps"
}
constrain_partition_budgets

# Read the partition's mean register latency of each corner
foreach corner {SS FF} {
  set stream [open build/rvu_lane/rvu_lane_$corner.latency]
  set latency($corner) [string trim [read $stream]]
  close $stream
}

# Return the required time of the output-delay end at a pin, or "" if none
proc budget_required {pin side corner} {
  foreach end [find_timing_paths -to $pin -path_delay $side -scenes $corner -group_path_count 10 -endpoint_path_count 10] {
    if {[$end is_output_delay]} {
      return [sta::time_sta_ui [$end data_required_time]]
    }
  }
  return ""
}

# Compare every held pin with the partition's mean clock arrival plus its budget
# The mean is the mid arrival at the clock pin plus the latency, and the
# setup side keeps the margin inside the budget.
set pins 0
set failures {}
set worst 0.0
foreach cell [get_cells -filter "ref_name == rvu_lane" *] {
  set name [get_full_name $cell]
  set mids [::clock_arrival::at_vertex [lindex [[get_pins $name/clk] vertices] 0] rise]
  foreach corner {SS FF} {
    set mean($corner) [expr {[sta::time_sta_ui [dict get $mids clk $corner]] + $latency($corner)}]
  }
  puts [format "%s: mean clock arrival %.1f ps at SS, %.1f ps at FF" $name $mean(SS) $mean(FF)]
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    set port [get_property $pin lib_pin_name]
    if {$port in {clk scan_en} || [string match scan_in* $port]} {
      continue
    }
    incr pins
    foreach {side corner} {max SS min FF} {
      set required [budget_required $pin $side $corner]
      if {$required eq ""} {
        lappend failures "[get_full_name $pin] has no $side output delay at $corner"
        continue
      }
      set budget [port_budget $port input $side]
      set expected [expr {$side eq "max" ? $mean(SS) + $budget - $expected_margin : $mean(FF) + $budget}]
      set difference [expr {$required - $expected}]
      if {abs($difference) > abs($worst)} {
        set worst $difference
      }
      if {abs($difference) > 0.05} {
        lappend failures [format "%s %s at %s: required %.2f ps, expected %.2f ps" [get_full_name $pin] $side $corner $required $expected]
      }
    }
  }
}

# Report the verdict
foreach failure [lrange $failures 0 9] {
  puts $failure
}
if {!$pins} {
  puts "FAIL budget constraints: no request pin found"
  exit 1
}
if {[llength $failures]} {
  puts [format "FAIL budget constraints: %d of %d pin checks off their budget, worst by %.2f ps" [llength $failures] [expr {2 * $pins}] $worst]
  exit 1
}
puts [format "PASS budget constraints: %d request pins, required times within %.2f ps of the mean clock arrival plus the budget" $pins [expr {abs($worst)}]]
