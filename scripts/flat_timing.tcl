# Flat timing of one mode and corner
source flow/settings/platform.tcl
set level $::env(FLAT_LEVEL)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out_dir $::env(FLAT_OUT)
set session ${level}_${mode}_$corner
set report $out_dir/$session.txt
set summary [open $out_dir/$session.summary w]
puts "flat timing of $level, $mode mode, $corner corner"

# Stop at a missing input
proc need {path} {
  if {![file isfile $path]} {
    error "missing $path"
  }
  return $path
}

# Run a command and return what it printed, printing it too
proc captured {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    error $message
  }
  return $text
}

# Read the Liberty of the corner, standard cells first so that ps and fF are the units
# The macros have typical views alone, which the SDC derates.
suppress_msg 1212
foreach lib [concat [stdcell_libs $corner] $macro_libs] {
  read_liberty [need $lib]
}

# Read both levels and link the top
# Only pinless taps and fill may lack a cell model, since a black box would
# leave its paths untimed.
read_verilog [need $::env(FLAT_LANE_NETLIST)]
if {$level eq "rvu_top"} {
  read_verilog [need $::env(FLAT_TOP_NETLIST)]
}
set text [captured {link_design $level}]
foreach {- module} [regexp -all -inline {module (\S+) not found} $text] {
  if {![string match FILLER* $module] && ![string match TAPCELL* $module]} {
    error "no cell model for $module"
  }
}

# Check that every cell input has a driver
# A path that starts on an undriven net is not timed, so slack alone would not show it.
set floating {}
foreach pin [get_pins -hierarchical -filter "direction == input && is_hierarchical == 0" *] {
  set vertex [lindex [$pin vertices] 0]
  if {$vertex eq ""} {
    lappend floating [get_full_name $pin]
    continue
  }
  set edges [$vertex in_edge_iterator]
  if {![$edges has_next]} {
    lappend floating [get_full_name $pin]
  }
  $edges finish
}
if {[llength $floating]} {
  error "[llength $floating] cell inputs have no driver, such as [join [lrange $floating 0 2] {, }]"
}

# Read the parasitics of each level
if {$level eq "rvu_top"} {
  read_spef [need $::env(FLAT_TOP_SPEF)]
  set lanes {}
  foreach k {0 1 2 3} {
    set lane [get_cells -quiet u_lane$k]
    if {[llength $lane] != 1 || [get_property $lane ref_name] ne "rvu_lane"} {
      error "the top has no partition instance u_lane$k"
    }
    lappend lanes $lane
    read_spef -path u_lane$k [need $::env(FLAT_LANE_SPEF)]
  }
  if {[llength [get_cells -filter "ref_name == rvu_lane" *]] != 4} {
    error "the top holds other partition instances than u_lane0 to u_lane3"
  }
} else {
  read_spef [need $::env(FLAT_LANE_SPEF)]
}

# Check that every driver with a load has parasitics
# The tree's dummy loads drive nothing and have none.
set text [captured {report_parasitic_annotation -report_unannotated}]
if {![regexp {Found (\d+) partially unannotated drivers} $text -> partial] || $partial > 0} {
  error "the parasitics cover some nets only in part"
}
set missing {}
foreach line [lrange [split [lindex [regexp -inline {unannotated drivers\.\n(.*?)Found} $text] 1] "\n"] 0 end-1] {
  set name [string trim $line]
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    error "report_parasitic_annotation names $name, which the design lacks"
  }
  if {$net ne "NULL" && [llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  error "[llength $missing] drivers with loads have no parasitics, such as [lindex $missing 0]"
}

# Read the mode's constraints with the clocks propagated as after the tree
set ::clock_tree_built 1
set sdc [need flow/sdc/${level}_$mode.sdc]

# Count the port budgets from the top's own registers
# Sign-off reads the partitions by their views, so the mean clock arrival
# that the port budgets count from takes in the top's registers alone, which
# is the arrival that the neighbouring units see. Read flat, the mean would
# take in the partitions' registers too. The constraints are therefore read
# from a copy in which the mean leaves out every register inside a partition.
if {$level eq "rvu_top"} {
  set stream [open $sdc]
  set text [read $stream]
  close $stream
  set source_line "source /opt/signoff/sdc.tcl\n"
  if {[string first $source_line $text] < 0} {
    error "$sdc does not source /opt/signoff/sdc.tcl"
  }
  set restrict {
    rename ::clock_arrival::latencies ::clock_arrival::all_latencies
    proc ::clock_arrival::latencies {{skip {}}} {
      set found {}
      dict for {clock pins} [::clock_arrival::all_latencies $skip] {
        dict for {pin corners} $pins {
          if {![string match u_lane*/* [sta::get_full_name $pin]]} {
            dict set found $clock $pin $corners
          }
        }
      }
      return $found
    }
  }
  set sdc $out_dir/${session}_top_mean.sdc
  set stream [open $sdc w]
  puts -nonewline $stream [string map [list $source_line "$source_line$restrict\n"] $text]
  close $stream
}
set text [captured {read_sdc $sdc}]
if {[regexp {not found} $text]} {
  error "flow/sdc/${level}_$mode.sdc names an object that the design lacks"
}
set clocks [expr {$level eq "rvu_top" ? {clk hclk} : {clk}}]
foreach clock $clocks {
  if {[llength [get_clocks -quiet $clock]] != 1} {
    error "flow/sdc/${level}_$mode.sdc creates no clock $clock"
  }
}
set_propagated_clock [all_clocks]

# Time the shift paths through the gated clocks
# OpenSTA passes no clock edge through a gate whose test enable is held at 1,
# so scan enable is left free, as in the flow's routed timing, which times the
# functional and the shift paths of every register at the shift clock.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

# Report setup and hold of the whole design
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
puts [format "%-10s %10s %10s %10s %10s" session "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
puts [format "%-10s %10.1f %10.1f %10.1f %10.1f" "$mode $corner" $setup_wns $setup_tns $hold_wns $hold_tns]
puts $summary "setup_wns $setup_wns"
puts $summary "setup_tns $setup_tns"
puts $summary "hold_wns $hold_wns"
puts $summary "hold_tns $hold_tns"
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report

# Print a path's slack and its ends
proc path_line {label path} {
  return [format "%-30s %8.1f  %s -> %s" $label [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# Report the worst paths across the partition boundary
if {$level eq "rvu_top"} {
  set into [get_pins -of_objects $lanes -filter "direction == input"]
  set out_of [get_pins -of_objects $lanes -filter "direction == output"]
  foreach {label pins} [list "into partitions" $into "out of partitions" $out_of] {
    foreach side {max min} {
      set check [expr {$side eq "max" ? "setup" : "hold"}]
      set paths [find_timing_paths -path_delay $side -through $pins -group_path_count 5 -endpoint_path_count 1]
      if {![llength $paths]} {
        error "no $check path runs $label"
      }
      foreach path $paths {
        puts [path_line "$check $label" $path]
      }
      puts $summary "boundary_${check}_[string map {" " _} $label] [get_property [lindex $paths 0] slack]"
      report_checks -path_delay $side -through $pins -format full_clock_expanded -digits 1 >> $report
    }
  }
}

# Report the slack of each partition's clock enable at its root gate
# The enable passes the root gate's latch ahead of the partition's tree, so
# its path from the top's register has the cycle less the insertion delay.
if {$level eq "rvu_top"} {
  foreach lane $lanes {
    set name [get_full_name $lane]
    foreach side {max min} {
      set check [expr {$side eq "max" ? "setup" : "hold"}]
      set paths [find_timing_paths -path_delay $side -through [get_pins $name/clk_en] -group_path_count 1]
      if {![llength $paths]} {
        error "no $check path runs through $name/clk_en"
      }
      set path [lindex $paths 0]
      puts [path_line "clk_en $check $name" $path]
      puts $summary "clock_enable_$check $name [get_property $path slack]"
    }
  }
}

# Read the partition's port budgets from its constraints (flow/budgets.tcl)
source [need flow/budgets.tcl]
if {$level eq "rvu_top"} {
  read_partition_budgets [need flow/sdc/rvu_lane_$mode.sdc]
}

# Return the leaf pins of a partition pin's net inside the partition
proc inside_pins {hierarchical} {
  set prefix [lindex [split [get_full_name $hierarchical] /] 0]/
  set found {}
  set pins [[get_nets -of_objects $hierarchical] connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {![get_property $pin is_hierarchical] && [string first $prefix [get_full_name $pin]] == 0} {
      lappend found $pin
    }
  }
  $pins finish
  return $found
}

# Return the latest (max) or earliest (min) data arrival at leaf pins, or "" if none
proc data_arrival {pins side} {
  set found ""
  foreach pin $pins {
    foreach edge {rise fall} {
      set time [get_property $pin arrival_${side}_$edge]
      if {$time in {-INF INF ""}} {
        continue
      }
      set found [expr {$found eq "" ? $time : [tcl::mathfunc::$side $found $time]}]
    }
  }
  return $found
}

# Return the top's required time at a response pin, from its worst path through the pin
# The path's slack is the same at every point, so the required time at the
# partition's driver is that point's arrival plus the slack for setup, or
# less the slack for hold.
proc top_required {hierarchical side} {
  set paths [find_timing_paths -path_delay $side -through $hierarchical -group_path_count 1]
  if {![llength $paths]} {
    return ""
  }
  set path [lindex $paths 0]
  set prefix [lindex [split [get_full_name $hierarchical] /] 0]/
  set arrival ""
  foreach point [get_property $path points] {
    if {[string first $prefix [get_full_name [get_property $point pin]]] == 0} {
      set arrival [get_property $point arrival]
    }
  }
  if {$arrival eq ""} {
    error "the worst $side path through [get_full_name $hierarchical] has no point inside the partition"
  }
  set slack [get_property $path slack]
  return [expr {$side eq "max" ? $arrival + $slack : $arrival - $slack}]
}

# Report each partition's boundary against its budgets
# Every figure counts from the partition's mean clock arrival at its own
# registers in this corner, flat with clocks propagated, the midway latency
# of early and late at each register as at_mean_arrival takes it, with the
# macros left out as the partition's sign-off leaves them out. A request's
# arrival is taken at the partition's first cells behind the pin, so it
# includes the short wire from the pin to them. A response's arrival and the
# top's required time are taken at the partition's driver of the pin.
#   latest (SS)              latest request arrival, at most the -max input delay
#   earliest (FF)            earliest request arrival, at least the -min input delay
#   partition_latest (SS)    latest response arrival, at most period - setup uncertainty - output -max
#   top_need (SS)            period - setup uncertainty - the top's setup required time, at most the output -max
#   partition_earliest (FF)  earliest response arrival, at least hold uncertainty - output -min
#   top_hold_required (FF)   the top's hold required time, at most hold uncertainty - output -min
# Setup from the scan inputs is cut in functional mode, so their latest
# arrival is timed in shift mode only. The partition's own side of the
# response budgets is judged by its sign-off, in the frame of its
# constraints, whose reference register and derates differ from this mean by
# some 28 ps at FF, so those two figures are printed here for comparison only.
if {$level eq "rvu_top"} {
  set side [expr {$corner eq "SS" ? "max" : "min"}]
  set pin_groups {
    req_addr {input req_addr*} req_operand {input req_operand*} req_pkt_operand {input req_pkt_operand*}
    req_op {input req_op\[*} req_cond {input req_cond*} req_valid {input req_valid}
    gate_enables {input {clk_en rst_n}} scan_inputs {input scan_in*}
    rsp_value {output rsp_value*} rsp_status {output rsp_status*} rsp_valid {output rsp_valid}
  }
  set latencies [::clock_arrival::all_latencies $macro_names]
  if {![dict exists $latencies clk]} {
    error "clk reaches no register"
  }
  set expected 0
  foreach {group selection} $pin_groups {
    incr expected [expr {[lindex $selection 0] eq "input" ? 1 : 2}]
  }
  puts $summary "budget_expected [expr {$expected * [llength $lanes]}]"
  foreach lane $lanes {
    set name [get_full_name $lane]
    set times {}
    dict for {pin corners} [dict get $latencies clk] {
      if {[string first $name/ [get_full_name $pin]] == 0} {
        lappend times [lindex $corners 1]
      }
    }
    if {![llength $times]} {
      error "clk reaches no register of $name"
    }
    set reference [sta::time_sta_ui [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
    puts [format "budgets of %s from its mean clock arrival of %.1f ps at %d registers" $name $reference [llength $times]]
    puts $summary "reference $name $reference"

    foreach {group selection} $pin_groups {
      lassign $selection direction patterns
      set pins [get_pins [lmap pattern $patterns {string cat $name/ $pattern}]]
      if {$direction eq "input"} {
        set figures [list [expr {$side eq "max" ? "latest" : "earliest"}]]
      } else {
        set figures [expr {$side eq "max" ? {partition_latest top_need} : {partition_earliest top_hold_required}}]
      }
      foreach figure $figures {
        set worst ""
        foreach pin $pins {
          set port [lindex [split [get_full_name $pin] /] end]
          set budget [port_budget $port $direction $side]
          switch $figure {
            latest - earliest {
              set relation [expr {$side eq "max" ? "<=" : ">="}]
              set limit $budget
              set time [data_arrival [inside_pins $pin] $side]
            }
            partition_latest {
              set relation <=
              set limit [expr {$lane_period - $lane_uncertainty(setup) - $budget}]
              set time [data_arrival [inside_pins $pin] max]
            }
            partition_earliest {
              set relation >=
              set limit [expr {$lane_uncertainty(hold) - $budget}]
              set time [data_arrival [inside_pins $pin] min]
            }
            top_need {
              set relation <=
              set limit $budget
              set time [top_required $pin max]
            }
            top_hold_required {
              set relation <=
              set limit [expr {$lane_uncertainty(hold) - $budget}]
              set time [top_required $pin min]
            }
          }
          if {$time eq ""} {
            if {$group eq "scan_inputs" && $mode eq "func" && $side eq "max"} {
              set untimed_limit $limit
              continue
            }
            error "[get_full_name $pin] has no timed $figure figure"
          }
          set value [expr {$time - $reference}]
          if {$figure eq "top_need"} {
            set value [expr {$lane_period - $lane_uncertainty(setup) - $value}]
          }
          set margin [expr {$relation eq "<=" ? $limit - $value : $value - $limit}]
          if {$worst eq "" || $margin < [lindex $worst 0]} {
            set worst [list $margin $value $limit $relation [get_full_name $pin]]
          }
        }
        if {$worst eq ""} {
          puts [format "budget %-8s %-12s %-18s not timed, setup from the scan inputs is cut in this mode" $name $group $figure]
          puts $summary "budget_skipped $name $group $figure $relation $untimed_limit"
          continue
        }
        lassign $worst margin value limit relation pin
        set key [expr {$figure in {partition_latest partition_earliest} ? "budget_partition" : "budget"}]
        puts [format "%s %-8s %-12s %-18s %8.1f ps %s %6.1f ps, margin %7.1f ps at %s" \
          $key $name $group $figure $value $relation $limit $margin $pin]
        puts $summary "$key $name $group $figure $value $relation $limit $pin"
      }
    }
  }
}

# Report the worst hold inside each partition, from its registers to its registers
set registers [all_registers -cells]
set partitions [expr {$level eq "rvu_top" ? [lmap lane $lanes {get_full_name $lane}] : {""}}]
foreach partition $partitions {
  set own {}
  foreach register $registers {
    if {$partition eq "" || [string first $partition/ [get_full_name $register]] == 0} {
      lappend own $register
    }
  }
  set paths [find_timing_paths -path_delay min -from $own -to $own -group_path_count 1]
  if {![llength $paths]} {
    error "no register-to-register path inside [expr {$partition eq "" ? $level : $partition}]"
  }
  set label [expr {$partition eq "" ? "hold inside rvu_lane" : "hold inside $partition"}]
  puts [path_line $label [lindex $paths 0]]
  puts $summary "internal_hold [expr {$partition eq "" ? "rvu_lane" : $partition}] [get_property [lindex $paths 0] slack]"
}
close $summary
puts "flat timing done, paths in $report"
