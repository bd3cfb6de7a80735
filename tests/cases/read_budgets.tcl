# Read a partition SDC's port budgets with the flow's parser and list them
# BUDGET_SDC names the file. The parser is the one that the top's flow and
# flat timing use (flow/budgets.tcl); a line it cannot read must stop it.
source flow/budgets.tcl
if {[catch {read_partition_budgets $::env(BUDGET_SDC)} message]} {
  puts "FAIL budgets: $message"
  exit 1
}
foreach entry $::budget_entries {
  lassign $entry direction side value patterns
  puts [format "%-6s -%s %6s %s" $direction $side $value $patterns]
}
puts "PASS budgets: [llength $::budget_entries] port delays, [port_budget req_addr\[0\] input max] ps latest for req_addr"
exit 0
