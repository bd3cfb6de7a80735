# Partition abstract
source flow/settings/openroad.tcl
set view $::env(VIEW)

# Write the outline, pins and obstructions
if {$view eq "lef"} {
  read_db $build_dir/final.odb
  write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
  report_runtime "abstract LEF"
  exit
}

# Write the timing model of one corner, alone in its session
# With several corners loaded, every view would get the slow corner's
# clock-to-output. The constraints are read without the driving cell, which
# the model would otherwise count into every arc.
read_libraries $view
read_db $build_dir/final.odb
read_spef $build_dir/final.spef
set timing_view 1
read_sdc flow/sdc/${level}_func.sdc

# Propagate the clocks through the built tree, counted from the pin
# The constraints are read as before the tree, with port delays on the clock
# alone, since the model writer leaves out every output whose delay has a
# reference pin. The model keeps the tree's insertion delay in its clock arcs,
# against which the top balances its own tree.
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Characterize the inputs at the edge that the top guarantees
# The model's input checks are scalars, taken at one input transition. The
# slow and typical views take the slowest edge, at which a gate behind a pin
# is slowest, and the fast view the fastest, which is the worse case for hold.
set input_edge [expr {$view eq "FF" ? $fastest_input_edge : $slowest_input_edge}]
set_input_transition $input_edge [all_inputs -no_clocks]
write_timing_model -library_name ${level}_$view -cell_name $level $build_dir/${level}_$view.lib

# Write the mean clock arrival at the registers, from the clock pin
# The partition's port budgets count from it, and the top's flow holds its
# request paths to them from it (flow/budgets.tcl). Macros are left out, as
# at_mean_arrival leaves them out. It is measured after the model is written,
# since a timing update ahead of write_timing_model changed the model's
# clock-to-output arcs by some 14 ps. The tree's first buffer is slower on a
# slower edge, so the arrival is written for a range of transitions at the
# clock pin, and the top takes it at the edge that its own tree gives the pin
# (about 25 ps at SS and 14 ps at FF in release 1.3, where the ideal edge of
# the view read 7.7 and 2.4 ps early).
set latency_edges {0 10 20 30 40 60 80}
set stream [open $build_dir/${level}_$view.latency w]
puts $stream "# Mean clock arrival at the registers of $level at $view from its clock pin (ps),"
puts $stream "# by the transition at the pin (ps); written by flow/abstract.tcl"
foreach edge $latency_edges {
  set_input_transition $edge [get_ports clk]
  set latency [mean_clock_arrival clk]
  puts $stream [format "%5.1f %7.1f" $edge $latency]
  puts [format "mean clock arrival at the registers %.1f ps with a %.0f ps edge at the clock pin" $latency $edge]
}
close $stream

# Give every data input the slowest edge as its transition limit
# The limit holds the top's repair and sign-off to the edge of the views.
set stream [open $build_dir/${level}_$view.lib]
set lines [split [read $stream] "\n"]
close $stream
set limited {}
set name ""
foreach line $lines {
  regexp {^\s*(?:pin|bus)\("?([^")]+)"?\)} $line -> name
  lappend limited $line
  if {[string match {*direction : input;*} $line] && $name ni {clk VDD VSS}} {
    lappend limited "      max_transition : $slowest_input_edge;"
  }
}
set stream [open $build_dir/${level}_$view.lib w]
puts -nonewline $stream [join $limited "\n"]
close $stream
report_runtime "timing model $view"
