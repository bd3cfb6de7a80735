# Power of one load from its activity
set corner $::env(POWER_CORNER)
set activity $::env(POWER_SAIF)
set scope $::env(POWER_SCOPE)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
puts "power of $activity at the $corner corner"

# Read the standard cells of every threshold flavour, then the macros
suppress_msg 1212
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]] 0]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
# The macros have typical views alone, read at every corner
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeram_256x128.lib

# Link both levels as one design
read_verilog $::env(POWER_LANE)
read_verilog $::env(POWER_TOP)
link_design rvu_top
read_sdc $::env(POWER_SDC)

# Read the parasitics of each level, where extracted
if {$::env(POWER_SPEF_TOP) ne ""} {
  read_spef $::env(POWER_SPEF_TOP)
  set lanes [get_cells -filter "ref_name == rvu_lane" *]
  if {[llength $lanes] != 4} {
    error "the top holds [llength $lanes] partition instances, not 4"
  }
  foreach lane $lanes {
    read_spef -path [get_full_name $lane] $::env(POWER_SPEF_LANE)
  }

  # Count the drivers with loads that have no parasitics
  # A driver without parasitics charges only its pin loads, which would
  # lower the switching power without a warning.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]

  # Walk the report line by line, since a regular expression over a long
  # listing takes many minutes in Tcl
  set partial ""
  set missing 0
  set listing 0
  foreach line [split $text "\n"] {
    if {[string match "Found *" $line]} {
      regexp {^Found (\d+) partially unannotated drivers\.$} $line -> partial
      set listing [regexp {^Found \d+ unannotated drivers\.$} $line]
      continue
    }
    set name [string trim $line]
    if {!$listing || $name eq ""} {
      continue
    }
    set pin [sta::find_pin $name]
    set net [expr {$pin ne "NULL" ? [$pin net] : [sta::find_net $name]}]
    if {$net ne "NULL" && [llength [sta::net_load_pins $net]]} {
      incr missing
    }
  }
  if {$partial eq ""} {
    error "no parasitic annotation report"
  }
  puts "parasitics partial $partial"
  puts "parasitics missing $missing"
} else {
  puts "no parasitics: nets load their pins alone"
}

read_saif -scope $scope $activity
report_activity_annotation

# Report the design, each partition and each macro
puts "design power"
report_power -digits 6
set lanes [get_cells -filter "ref_name == rvu_lane" *]
puts "partition power"
report_power -digits 6 -instances $lanes
set macros [get_cells -hierarchical -filter "ref_name =~ fake*"]
puts "macro power"
report_power -digits 6 -instances $macros

# Sum the cells that drive or load a macro pin
# Their power takes the macro pins' capacitance and output slew from the
# typical-only macro views, so that part of the cell power is an estimate.
set scene [sta::cmd_scene]
set beside [dict create]
foreach macro $macros {
  foreach pin [get_pins -of_objects $macro] {
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} {
      continue
    }
    foreach other [get_pins -quiet -of_objects $net] {
      set cell [$other instance]
      set master [get_property $cell ref_name]
      if {$master ne "rvu_lane" && ![string match fake* $master]} {
        dict set beside [get_full_name $cell] $cell
      }
    }
  }
}
set beside_power 0.0
dict for {name cell} $beside {
  set beside_power [expr {$beside_power + [lindex [sta::instance_power $cell $scene] 3]}]
}
puts [format "beside macros %d %.9e" [dict size $beside] $beside_power]

# Sum the spare cells of both levels, which the cell power includes
set spares [get_cells -quiet -hierarchical spare_*]
set spare_power 0.0
set spare_leakage 0.0
foreach cell $spares {
  set power [sta::instance_power $cell $scene]
  set spare_power [expr {$spare_power + [lindex $power 3]}]
  set spare_leakage [expr {$spare_leakage + [lindex $power 2]}]
}
puts [format "spare cells %d %.9e %.9e" [llength $spares] $spare_power $spare_leakage]
puts "power report done"
