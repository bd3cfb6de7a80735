# Placement
source flow/settings/openroad.tcl
read_libraries SS
read_db $build_dir/pdn.odb
set_parasitics

# Read the functional constraints and stop on any name that matches nothing
utl::redirectStringBegin
read_sdc flow/sdc/${level}_func.sdc
set messages [utl::redirectStringEnd]
puts -nonewline $messages
if {[regexp -line {^\[(WARNING|ERROR) STA-\d+\].*} $messages unmatched]} {
  utl::error FLW 1 "constraints: $unmatched"
}

# Stop on unconstrained or unclocked logic
check_setup -verbose > $report_dir/check_setup.txt
if {[file size $report_dir/check_setup.txt] > 0} {
  puts [exec cat $report_dir/check_setup.txt]
  utl::error FLW 2 "check_setup found unconstrained logic, see $report_dir/check_setup.txt"
}

# Replace the mapper's buffers and buffer the ports
set_dont_use $dont_use_cells
remove_buffers
buffer_ports

# Place for timing
global_placement -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement

# Free the registers that the floorplan placed beside their pins
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && [[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# Repair slew, capacitance and fanout
# The margin repeats the long spine nets here, since their routed wires come
# out slower than the placement estimate.
repair_design -slew_margin $place_slew_margin
estimate_parasitics -placement

# Legalize
if {[catch {detailed_placement} message]} {
  write_db $build_dir/place_failed.odb
  error $message
}
check_placement -verbose

# Connect the supplies of the repair buffers
global_connect
estimate_parasitics -placement
write_db $build_dir/place.odb

# Report setup at the slow corner with ideal clocks
set timing $report_dir/place_timing.txt
report_worst_slack -max -digits 1 > $timing
report_tns -digits 1 >> $timing
report_checks -path_delay max -group_path_count 20 -format end >> $timing
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $timing
foreach {name ends} $named_paths {
  set options {}
  dict for {option query} $ends {
    lappend options $option [uplevel #0 $query]
  }
  set stream [open $timing a]
  puts $stream "\n$name path"
  close $stream
  report_checks -path_delay max {*}$options -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $timing
}
puts [exec grep -E "^(worst slack|tns)" $timing]

# Count the placed cells and the utilization of the core
# Spare cells count in the cells and their area, but not as buffers or in the
# SLVT share, as in the own SLVT check.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set buffers 0
set slvt 0
set spares 0
set cell_area 0.0
set spare_area 0.0
set used_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set used_area [expr {$used_area + $area}]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match spare_* [$inst getName]]} {
    incr spares
    set spare_area [expr {$spare_area + $area}]
    continue
  }
  if {[string match BUF* [$master getName]]} {
    incr buffers
  }
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set report [open $report_dir/place_cells.txt w]
puts $report [format "%-24s %8d" "cells" $cells]
puts $report [format "%-24s %8d" "buffers" $buffers]
puts $report [format "%-24s %8d" "cells without buffers" [expr {$cells - $buffers}]]
puts $report [format "%-24s %8.1f" "SLVT share (%)" [expr {100.0 * $slvt / ($cells - $spares)}]]
puts $report [format "%-24s %8.0f" "cell area (um2)" $cell_area]
puts $report [format "%-24s %8.1f" "utilization (%)" [expr {100.0 * $used_area / $core_area}]]
puts $report [format "%-24s %8d" "spare cells" $spares]
puts $report [format "%-24s %8.0f" "spare area (um2)" $spare_area]
close $report
puts [exec cat $report_dir/place_cells.txt]
report_runtime placement
