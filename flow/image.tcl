# Layout picture
source flow/settings/openroad.tcl
set stage $::env(STAGE)
read_db $build_dir/$stage.odb

# Highlight the spare cells without the signal nets
# Selection needs the GUI, so the Makefile starts this picture with -gui.
set options {}
if {$stage eq "spares"} {
  select -type Inst -name spare_* -highlight 0
  set options {-display_option {Nets/Signal false}}
}

# Draw the whole die without the supply nets
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
save_image -area $area -width 1600 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  {*}$options \
  $report_dir/$stage.png
report_runtime picture
exit
