# Named threshold-voltage swaps on a routed database

# ECO_SWAPS lists "instance master" pairs. A master must be the instance's twin of another threshold voltage, which
# shares its layout, so no wire changes and the extracted parasitics stand.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT).odb $::env(ECO_INPUT).sdc
set_propagated_clock [all_clocks]
source $::env(WCC_FLOW_LIB)/wcc_flow.tcl
lassign [wcc::read_input_parasitics eco_swap] spef scenes

proc report_state {label} {
  global scenes
  foreach scene $scenes {
    puts "eco_swap: $label $scene: setup WNS [wcc::worst_slack $scene max] ps, hold WNS [wcc::worst_slack $scene min] ps"
  }
}

report_state "routed"
set block [ord::get_db_block]
foreach {name master} $::env(ECO_SWAPS) {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_swap: no instance $name"
  }
  set old [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)[A-Z]+$} $old -> stem] || ![string match ${stem}* $master]} {
    error "eco_swap: $master is not a threshold-voltage twin of $old ($name)"
  }
  replace_cell $name [lindex [get_lib_cells */$master] 0]
  puts "eco_swap: $name $old to $master"
}
report_state "after the swaps"

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
orfs_write_sdc $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).sdc

# The parasitics read above still describe the written database
if {$::env(ECO_OUTPUT) eq $::env(ECO_INPUT)} {
  file mtime $spef [file mtime $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb]
}
