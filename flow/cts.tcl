# Clock tree synthesis
source flow/settings/openroad.tcl
read_corners {SS FF}
read_db $build_dir/scan.odb
set_parasitics
set_dont_use $dont_use_cells
unset_dont_use $hold_cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Estimate clock wires on the layer they will take
# The platform's clock estimate is 51 ohm/um, against 19 on M5.
set_wire_rc -clock -layer $clock_layer
set_routing_layers -clock $clock_layers -signal $signal_layers
read_sdc flow/sdc/${level}_func.sdc

# Report the distance from the clock pin to each gate it drives directly
set clock_pin [$block findBTerm clk]
set pin_box [$clock_pin getBBox]
foreach iterm [[$clock_pin getNet] getITerms] {
  if {![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    continue
  }
  set box [[$iterm getInst] getBBox]
  puts [format "%s/%s is %.1f um from the clock pin" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [expr {(abs([$box xMin] - [$pin_box xMin]) + abs([$box yMin] - [$pin_box yMin])) / double($dbu)}]]
}

# Build the tree for the slow corner
# In the partition, sink clustering is left off, since its extra level of leaf
# buffers cost about 40 ps of insertion delay there.
clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf $clock_root_buffer \
  -repair_clock_nets \
  {*}$cts_options

# Legalize the tree's buffers
detailed_placement
estimate_parasitics -placement

# Propagate the clocks through the built tree
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Delay a clock's tree to the insertion of another
# In shift mode both clock ports carry the shift clock, and the paths that
# cross between the domains are timed for hold. A chain of buffers at the
# root of the shorter tree brings its insertion to that of the longer one,
# so that those paths see only the skew between the trees.
foreach {short long} $delayed_clocks {
  set net [[$block findBTerm $short] getNet]
  set gap [expr {[mean_clock_arrival $long SS] - [mean_clock_arrival $short SS]}]
  set added 0
  while {$gap > $delay_step / 2} {
    insert_buffer -buffer_cell $delay_buffer -net [$net getName] -buffer_name ${short}_delay_$added
    estimate_parasitics -placement
    set gap [expr {[mean_clock_arrival $long SS] - [mean_clock_arrival $short SS]}]
    incr added
  }
  puts [format "delayed %s by %d buffers to %.1f ps from %s" $short $added $gap $long]
}

# Return the mean slow-corner arrival at the registers below each clock gate
# and at each partition's registers, keyed by the pin that feeds them.
# A partition's registers take its view's insertion delay after its pin.
proc branch_arrivals {} {
  global partition_insertion sink_cluster_diameter
  set times {}
  set leaves {}
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      set cell [$pin instance]
      set master [get_property $cell ref_name]
      set time [sta::time_sta_ui [dict get $corners SS]]
      if {[dict exists $partition_insertion $master]} {
        dict lappend times $pin [expr {$time + [dict get $partition_insertion $master]}]
        continue
      }
      # A memory macro counts as a register behind its gate. Left out, the
      # segment table and the clamp counts stayed on the tree builder's macro
      # tree, clocked with the partitions' pins some 250 ps before the top's
      # registers, and their read data took most of 2,035 hold buffers.
      # A register that no gate clocks counts with the others of its leaf net
      set leaf [get_nets -of_objects $pin]
      set net $leaf
      set gated 0
      for {set depth 0} {$depth < 20} {incr depth} {
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {![llength $driver]} {
          break
        }
        set gate [get_cells -of_objects $driver]
        if {[string match ICG* [get_property $gate ref_name]]} {
          dict lappend times [get_pins -of_objects $gate -filter "name == CLK"] $time
          set gated 1
          break
        }
        set net [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == input"]]
      }
      if {!$gated} {
        dict lappend leaves [get_full_name $leaf] [list $pin $time]
      }
    }
  }

  # Split each leaf's ungated registers into clusters of the tree's diameter
  # A delay buffer takes the place of the leaf buffer at the centre of its
  # loads. One buffer for a whole leaf drove registers 70 um apart at 72 ps of
  # clock slew, against 60 ps.
  dict for {leaf members} $leaves {
    set clusters {}
    foreach member [lsort -real -index 2 [lmap member $members {concat $member [pin_location [lindex $member 0]]}]] {
      lassign $member pin time x y
      set placed 0
      for {set index 0} {$index < [llength $clusters]} {incr index} {
        lassign [lindex $clusters $index] xmin ymin xmax ymax
        set xmin [expr {min($xmin, $x)}]
        set ymin [expr {min($ymin, $y)}]
        set xmax [expr {max($xmax, $x)}]
        set ymax [expr {max($ymax, $y)}]
        if {$xmax - $xmin + $ymax - $ymin <= $sink_cluster_diameter} {
          lset clusters $index [list $xmin $ymin $xmax $ymax]
          set placed 1
          break
        }
      }
      if {!$placed} {
        set index [llength $clusters]
        lappend clusters [list $x $y $x $y]
      }
      dict lappend times $leaf/$index $time
      dict lappend ::ungated_pins $leaf/$index $pin
    }
  }
  return [dict map {pin values} $times {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
}

# Return the location of a pin's cell in microns
proc pin_location {pin} {
  set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# Balance the gated branches and the partitions to the latest of them
# The tree builder balances each gate's tree on its own, which left the
# branches of the top level over 100 ps apart. Buffers ahead of an early
# branch's gate, or of a partition's clock pin, delay it to the latest.
set partition_insertion {}
foreach name $black_boxes {
  set stream [open build/$name/${name}_SS.lib]
  set insertion [regexp -all -inline {max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} [read $stream]]
  close $stream
  dict set partition_insertion $name [lindex $insertion 1]
}
set balanced 0
if {$balance_branches} {
  for {set pass 0} {$pass < 3} {incr pass} {
    set ::ungated_pins {}
    set arrivals [branch_arrivals]
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    set added 0
    dict for {pin time} $arrivals {
      set count [expr {round(($latest - $time) / $delay_step)}]
      for {set index 0} {$index < $count} {incr index} {
        set loads [expr {[dict exists $::ungated_pins $pin] ? [dict get $::ungated_pins $pin] : [list $pin]}]
        insert_buffer -buffer_cell $delay_buffer -load_pins $loads -buffer_name clock_balance_$balanced
        incr added
        incr balanced
      }
    }
    estimate_parasitics -placement
    puts [format "balance pass %d: %d buffers towards %.1f ps" $pass $added $latest]
    if {!$added} {
      break
    }
  }
}

detailed_placement
estimate_parasitics -placement

# Read the constraints again with the finished tree
# Port delays now count from the mean arrival at the registers, through a
# register that stays nearest to it.
set ::clock_tree_built 1
read_sdc flow/sdc/${level}_func.sdc
estimate_parasitics -placement
report_timing_summary $report_dir/cts_tree.txt

# Repair setup, then hold with a margin, at both corners
# The shift paths into SI are timed with scan enable held low, and the hold
# margin covers the shift mode's port delays, which equal the functional ones.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement
write_db $build_dir/cts.odb

# Report the tree and the timing of the functional mode
report_timing_summary $report_dir/cts_timing.txt
report_runtime "clock tree"
