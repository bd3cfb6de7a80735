# Partition port budgets, read from the partition's constraints
# The partition's SDC gives each port its budget as a port delay that counts
# from at_mean_arrival clk. read_partition_budgets reads them, so that the
# top's flow (constrain_partition_budgets) and flat timing
# (scripts/flat_timing.tcl) take the same numbers. A delay line of another
# form stops the run, so that no budget is left out unseen. Each port takes
# the last set_input_delay or set_output_delay of each side that names it, as
# in the SDC.
proc read_partition_budgets {sdc} {
  global budget_sdc budget_entries lane_period lane_uncertainty
  if {![file isfile $sdc]} {
    error "missing $sdc"
  }
  set budget_sdc $sdc
  set stream [open $sdc]
  set lines [split [read $stream] "\n"]
  close $stream
  set port_sets {}
  set mean_references {}
  set budget_entries {}
  catch {unset lane_period}
  catch {unset lane_uncertainty}
  set number 0
  foreach line $lines {
    incr number
    set line [string trim $line]
    if {[regexp {^create_clock -name clk -period ([0-9.]+) } $line -> value]} {
      set lane_period $value
    } elseif {[regexp {^set_clock_uncertainty -(setup|hold) ([0-9.]+) \[get_clocks clk\]$} $line -> side value]} {
      set lane_uncertainty($side) $value
    } elseif {[regexp {^set (\w+) \[at_mean_arrival clk\]$} $line -> name]} {
      lappend mean_references $name
    } elseif {[regexp {^set (\w+) \[get_ports \{?([^\]\}-][^\]\}]*)\}?\]$} $line -> name patterns]} {
      dict set port_sets $name $patterns
    } elseif {[regexp {^set_(input|output)_delay} $line]} {
      if {![regexp {^set_(input|output)_delay \{\*\}\$(\w+) -(max|min) (-?[0-9.]+) (.+)$} $line -> direction reference side value target]} {
        error "$sdc:$number: cannot read '$line'"
      }
      if {$reference ni $mean_references} {
        error "$sdc:$number: the delay does not count from at_mean_arrival clk"
      }
      if {[regexp {^\$(\w+)$} $target -> name] && [dict exists $port_sets $name]} {
        set patterns [dict get $port_sets $name]
      } elseif {[regexp {^\[get_ports \{?([^\]\}-][^\]\}]*)\}?\]$} $target -> patterns]} {
      } elseif {$target eq "\[all_${direction}s\]"} {
        set patterns *
      } else {
        error "$sdc:$number: cannot read the ports of '$line'"
      }
      lappend budget_entries [list $direction $side $value $patterns]
    }
  }
  foreach name {lane_period lane_uncertainty(setup) lane_uncertainty(hold)} {
    if {![info exists $name]} {
      error "$sdc gives no $name for clk"
    }
  }
}

# Return the budget of one side of a partition port, or stop where none is set
proc port_budget {port direction side} {
  global budget_entries budget_sdc
  set found ""
  foreach entry $budget_entries {
    lassign $entry entry_direction entry_side value patterns
    if {$entry_direction ne $direction || $entry_side ne $side} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $port]} {
        set found $value
      }
    }
  }
  if {$found eq ""} {
    error "$budget_sdc gives $port no -$side ${direction} delay"
  }
  return $found
}

# Hold the top's request paths to the partitions' budgets
# The top times a partition through its view, whose setup and hold checks
# come from the partition's own paths, so a request may reach a pin later or
# earlier than its budget while the view's checks still pass. This puts an
# output delay of each side on each request pin of each partition, referred
# to the partition's clock pin, so that a request's required time is the
# partition's mean clock arrival plus the pin's budget:
#   mean clock arrival = mid (early and late) clock arrival at the clock pin
#                        + the partition's mean register latency from its
#                        clock pin, written with its view of the corner
# OpenSTA takes the reference pin's late arrival for setup and its early one
# for hold, so that
#   setup (SS): required = period + late - setup uncertainty - output delay
#               output delay = period + (late - mid) - setup uncertainty
#                              - latency - budget + margin
#   hold (FF):  required = early + hold uncertainty - output delay
#               output delay = (early - mid) + hold uncertainty - latency
#                              - budget
# The setup side takes the level's budget_margin; the hold side takes the
# hold margins of the repairs. The clock and the scan pins are left out:
# functional mode holds scan_en by case analysis and cuts setup from the scan
# inputs. The delays bind in the flow's repairs only; sign-off times the
# partitions by their views, and flat timing (scripts/flat_timing.sh) judges
# the budgets. Call it after read_sdc once the tree is built.
proc constrain_partition_budgets {} {
  global black_boxes
  if {![llength $black_boxes]} {
    return
  }
  if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    error "the partition budgets count from the built tree"
  }
  set margin $::budget_margin
  read_partition_budgets flow/sdc/rvu_lane_func.sdc
  sta::worst_slack_cmd max
  set period [get_property [get_clocks clk] period]
  foreach module $black_boxes {
    foreach corner {SS FF} {
      set latency_file build/$module/${module}_$corner.latency
      if {![file isfile $latency_file]} {
        error "missing $latency_file"
      }
      set stream [open $latency_file]
      set latency($corner) [string trim [read $stream]]
      close $stream
      if {![string is double -strict $latency($corner)]} {
        error "$latency_file holds no latency: '$latency($corner)'"
      }
    }
    foreach cell [get_cells -filter "ref_name == $module" *] {
      set name [get_full_name $cell]
      set clock_pin [get_pins $name/clk]
      set vertex [lindex [$clock_pin vertices] 0]
      set mids [::clock_arrival::at_vertex $vertex rise]
      set lates [::clock_arrival::edges $vertex rise max]
      set earlies [::clock_arrival::edges $vertex rise min]
      foreach corner {SS FF} {
        if {![dict exists $mids clk $corner] || ![dict exists $lates [list clk $corner rise]] ||
            ![dict exists $earlies [list clk $corner rise]]} {
          error "$name/clk has no clock arrival at $corner"
        }
        set mid($corner) [sta::time_sta_ui [dict get $mids clk $corner]]
      }
      set late [sta::time_sta_ui [dict get $lates {clk SS rise}]]
      set early [sta::time_sta_ui [dict get $earlies {clk FF rise}]]
      set constrained {}
      foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        set port [get_property $pin lib_pin_name]
        if {$port in {clk scan_en} || [string match scan_in* $port]} {
          continue
        }
        set latest [port_budget $port input max]
        set earliest [port_budget $port input min]
        set_output_delay -clock clk -reference_pin $clock_pin -max \
          [expr {$period + $late - $mid(SS) - $::lane_uncertainty(setup) - $latency(SS) - $latest + $margin}] $pin
        set_output_delay -clock clk -reference_pin $clock_pin -min \
          [expr {$early - $mid(FF) + $::lane_uncertainty(hold) - $latency(FF) - $earliest}] $pin
        dict lappend constrained "$latest/$earliest" $port
      }
      dict for {budgets ports} $constrained {
        puts [format "%s: %3d request pins held to %s ps from the mean clock arrival, SS %.1f + %.1f, FF %.1f + %.1f ps" \
          $name [llength $ports] $budgets $mid(SS) $latency(SS) $mid(FF) $latency(FF)]
      }
    }
  }
}
