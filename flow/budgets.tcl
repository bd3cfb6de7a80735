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

# Read the clock uncertainty of clk from a level's constraints
# Returns {setup hold}; a file that lacks either side stops the run.
proc read_clock_uncertainty {sdc} {
  if {![file isfile $sdc]} {
    error "missing $sdc"
  }
  set stream [open $sdc]
  set text [read $stream]
  close $stream
  foreach side {setup hold} {
    set found($side) ""
    foreach line [split $text "\n"] {
      if {[regexp {^set_clock_uncertainty -(setup|hold) ([0-9.]+) \[get_clocks \{?([^\]\}]+)\}?\]$} [string trim $line] -> line_side value clocks] &&
          $line_side eq $side} {
        if {"clk" in $clocks} {
          set found($side) $value
        }
      }
    }
    if {$found($side) eq ""} {
      error "$sdc gives clk no $side uncertainty"
    }
  }
  return [list $found(setup) $found(hold)]
}

# Return a partition's mean register latency at one corner for the clock edge at its pin
# flow/abstract.tcl measures it, alone in the corner's session, for a range
# of transitions at the partition's clock pin; between two of them the
# latency is interpolated, and an edge outside the range stops the run.
proc partition_latency {module corner edge} {
  set latency_file build/$module/${module}_$corner.latency
  if {![file isfile $latency_file]} {
    error "missing $latency_file"
  }
  set stream [open $latency_file]
  set points {}
  foreach line [split [read $stream] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[llength $line] != 2 || ![string is double -strict [lindex $line 0]] || ![string is double -strict [lindex $line 1]]} {
      close $stream
      error "$latency_file: cannot read '$line'"
    }
    lappend points $line
  }
  close $stream
  if {[llength $points] < 2} {
    error "$latency_file holds [llength $points] points, two or more needed"
  }
  set points [lsort -real -index 0 $points]
  for {set index 1} {$index < [llength $points]} {incr index} {
    lassign [lindex $points [expr {$index - 1}]] low_edge low_latency
    lassign [lindex $points $index] high_edge high_latency
    if {$edge >= $low_edge && $edge <= $high_edge} {
      return [expr {$low_latency + ($high_latency - $low_latency) * ($edge - $low_edge) / ($high_edge - $low_edge)}]
    }
  }
  error "$latency_file: the edge of [format %.1f $edge] ps at the clock pin lies outside [lindex $points 0 0] to [lindex $points end 0] ps"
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
#                        clock pin, at the edge that the top gives the pin
# OpenSTA takes the reference pin's late arrival for setup and its early one
# for hold, and the top's own clock uncertainty, so that
#   setup (SS): required = period + late - setup uncertainty - output delay
#               output delay = period + (late - mid) - setup uncertainty
#                              - latency - budget + margin
#   hold (FF):  required = early + hold uncertainty - output delay
#               output delay = (early - mid) + hold uncertainty - latency
#                              - budget
# SS and FF are the specification's setup and hold corners for the budgets.
# The edge at the pin is its late rising transition for SS and its early one
# for FF. The setup side takes the level's budget_margin, and the repairs add
# their own setup margin on top (flow/settings/rvu_top.tcl); the hold side
# takes the hold margins of the repairs. The scan inputs take the hold side
# alone, since functional mode cuts setup from them; the clock and scan
# enable take none. The delays bind in the flow's repairs only; sign-off
# times the partitions by their views, and flat timing
# (scripts/flat_timing.sh) judges the budgets. Call it after read_sdc once
# the tree is built.
proc constrain_partition_budgets {} {
  global black_boxes
  if {![llength $black_boxes]} {
    return
  }
  if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    error "the partition budgets count from the built tree"
  }
  set margin $::budget_margin
  lassign [read_clock_uncertainty flow/sdc/${::level}_func.sdc] setup_uncertainty hold_uncertainty
  sta::worst_slack_cmd max
  set period [get_property [get_clocks clk] period]
  foreach module $black_boxes {
    read_partition_budgets flow/sdc/${module}_func.sdc
    foreach cell [get_cells -filter "ref_name == $module" *] {
      set name [get_full_name $cell]
      set clock_pin [get_pins $name/clk]
      set vertex [lindex [$clock_pin vertices] 0]
      set mids [::clock_arrival::at_vertex $vertex rise]
      set lates [::clock_arrival::edges $vertex rise max]
      set earlies [::clock_arrival::edges $vertex rise min]
      set edge(SS) [get_property $clock_pin slew_max_rise]
      set edge(FF) [get_property $clock_pin slew_min_rise]
      foreach corner {SS FF} {
        if {![dict exists $mids clk $corner] || ![dict exists $lates [list clk $corner rise]] ||
            ![dict exists $earlies [list clk $corner rise]]} {
          error "$name/clk has no clock arrival at $corner"
        }
        set mid($corner) [sta::time_sta_ui [dict get $mids clk $corner]]
        set latency($corner) [partition_latency $module $corner $edge($corner)]
      }
      set late [sta::time_sta_ui [dict get $lates {clk SS rise}]]
      set early [sta::time_sta_ui [dict get $earlies {clk FF rise}]]
      set constrained {}
      foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        set port [get_property $pin lib_pin_name]
        if {$port in {clk scan_en}} {
          continue
        }
        set earliest [port_budget $port input min]
        set_output_delay -clock clk -reference_pin $clock_pin -min \
          [expr {$early - $mid(FF) + $hold_uncertainty - $latency(FF) - $earliest}] $pin
        if {[string match scan_in* $port]} {
          dict lappend constrained "-/$earliest" $port
          continue
        }
        set latest [port_budget $port input max]
        set_output_delay -clock clk -reference_pin $clock_pin -max \
          [expr {$period + $late - $mid(SS) - $setup_uncertainty - $latency(SS) - $latest + $margin}] $pin
        dict lappend constrained "$latest/$earliest" $port
      }
      dict for {budgets ports} $constrained {
        puts [format "%s: %3d request pins held to %s ps from the mean clock arrival, SS %.1f + %.1f (edge %.1f), FF %.1f + %.1f (edge %.1f) ps" \
          $name [llength $ports] $budgets $mid(SS) $latency(SS) $edge(SS) $mid(FF) $latency(FF) $edge(FF)]
      }
    }
  }
}
