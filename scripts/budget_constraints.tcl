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

# Compare the two levels' clock uncertainties
# The flow subtracts the top's, which OpenSTA applies at the pins, while the
# partition's budgets were set against its own; the two must agree.
# LANE_SDC names another partition SDC for this comparison, to try a wrong one.
set failures {}
set lane_sdc [expr {[info exists ::env(LANE_SDC)] ? $::env(LANE_SDC) : "flow/sdc/rvu_lane_func.sdc"}]
lassign [read_clock_uncertainty flow/sdc/rvu_top_func.sdc] top_setup top_hold
lassign [read_clock_uncertainty $lane_sdc] lane_setup lane_hold
puts "clock uncertainty of clk: top $top_setup ps setup, $top_hold ps hold; partition ($lane_sdc) $lane_setup ps setup, $lane_hold ps hold"
if {$top_setup != $lane_setup || $top_hold != $lane_hold} {
  lappend failures "the top's clock uncertainty ($top_setup/$top_hold ps) differs from the partition's ($lane_setup/$lane_hold ps)"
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
set worst 0.0
foreach cell [get_cells -filter "ref_name == rvu_lane" *] {
  set name [get_full_name $cell]
  set clock_pin [get_pins $name/clk]
  set mids [::clock_arrival::at_vertex [lindex [$clock_pin vertices] 0] rise]
  set edge(SS) [get_property $clock_pin slew_max_rise]
  set edge(FF) [get_property $clock_pin slew_min_rise]
  foreach corner {SS FF} {
    set mean($corner) [expr {[sta::time_sta_ui [dict get $mids clk $corner]] + [partition_latency rvu_lane $corner $edge($corner)]}]
  }
  puts [format "%s: mean clock arrival %.1f ps at SS (edge %.1f ps), %.1f ps at FF (edge %.1f ps)" $name $mean(SS) $edge(SS) $mean(FF) $edge(FF)]
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    set port [get_property $pin lib_pin_name]
    if {$port in {clk scan_en}} {
      continue
    }
    incr pins
    foreach {side corner} {max SS min FF} {
      if {$side eq "max" && [string match scan_in* $port]} {
        continue
      }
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
  puts [format "FAIL budget constraints: %d failures, the first: %s" [llength $failures] [lindex $failures 0]]
  exit 1
}
puts [format "PASS budget constraints: %d request pins, required times within %.2f ps of the mean clock arrival plus the budget" $pins [expr {abs($worst)}]]
