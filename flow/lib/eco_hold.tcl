# Hold repair on a routed database, with only the nets that the repair touches routed again
#
# ECO_INPUT names the routed database in RESULTS_DIR (without .odb; its .spef beside it, no older) and ECO_OUTPUT
# the database to write; ECO_HOLD_MARGIN is the hold margin in ps. Hold buffers go in with the extracted
# parasitics read, the placement is legalised, the wires of every net on a cell that is new, resized or moved, or
# whose pins changed, are taken off, and those nets alone are routed again, globally and in detail, with every
# other wire in place; then the fill goes back. Top run 19's fix-up, which routes every wire again, ended at -5.0 ps
# of hold at FF where its repair had left 25 ps.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT).odb $::env(ECO_INPUT).sdc
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
source $::env(WCC_FLOW_LIB)/wcc_flow.tcl
lassign [wcc::read_input_parasitics eco_hold] spef scenes
set block [ord::get_db_block]
set margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 10}]

proc worst {scene delay} {
  set path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -endpoint_path_count 1]
  if {![llength $path]} { return "none" }
  return [format %.1f [get_property [lindex $path 0] slack]]
}
proc report_state {label} {
  global scenes
  foreach scene $scenes {
    puts "eco_hold: $label $scene: setup WNS [worst $scene max] ps, hold WNS [worst $scene min] ps"
  }
}
report_state "routed"

set before_inst [dict create]
foreach inst [$block getInsts] {
  dict set before_inst [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set before_net [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before_net [$net getName] [wcc::net_pins $net]
  }
}

global_route -start_incremental
remove_fillers
repair_timing -hold -hold_margin $margin -setup_margin 0 -verbose
detailed_placement
check_placement

set nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_inst $name] && \
      [dict get $before_inst $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && (![dict exists $before_net [$net getName]] || \
      [dict get $before_net [$net getName]] ne [wcc::net_pins $net])} {
    dict set nets [$net getName] $net
  }
}
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco_hold: [dict size $nets] nets to route again"
global_route -end_incremental -verbose
set retries [wcc::detailed_route_retry [list -output_drc $::env(REPORTS_DIR)/5_route_hold_drc.rpt -verbose 1] 8]
puts "eco_hold: detailed routing done after $retries nets taken off for DRT-1231"
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Write, extract after the database is written, and report what the repair reached
wcc::write_and_extract $scenes
report_state "after the repair"
