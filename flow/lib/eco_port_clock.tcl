# Port register clocks near the mean clock arrival, by threshold voltage on their leaf clock drivers
#
# The port budgets count from the mean clock arrival of the level's registers, and sign-off holds every register
# on a port path within 5% of the period of that mean at every corner ('signoff help timing', clocks). The clock-skew
# stage (eco_skew.tcl) slows leaf drivers for setup and does not watch this. Here the registers on port paths are
# found by timing query in the functional mode (the ports in ECO_PORT_CLOCK_CASE held at 0): the endpoints of paths
# from the inputs and the startpoints of paths to the outputs. Where one arrives more than ECO_PORT_CLOCK_TARGET ps
# after the mean at some corner, the cell that drives its clock pin takes its next faster twin (R to L to SL); where
# one arrives that much before, the next slower twin. Twins share their layout, so no wire changes and the extracted
# parasitics stand. Each leaf driver is swapped once at most, and the stage measures again after each round.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT).odb $::env(ECO_INPUT).sdc
set_propagated_clock [all_clocks]

source $::env(WCC_FLOW_LIB)/wcc_flow.tcl
lassign [wcc::read_input_parasitics eco_port_clock] spef scenes
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1

set target [expr {[info exists ::env(ECO_PORT_CLOCK_TARGET)] ? $::env(ECO_PORT_CLOCK_TARGET) : 45}]
set case_ports [expr {[info exists ::env(ECO_PORT_CLOCK_CASE)] ? $::env(ECO_PORT_CLOCK_CASE) : ""}]
set clock [expr {[info exists ::env(ECO_PORT_CLOCK_NAME)] ? $::env(ECO_PORT_CLOCK_NAME) : "clk"}]
set block [ord::get_db_block]

proc report_state {label} {
  global scenes
  foreach scene $scenes {
    puts "eco_port_clock: $label $scene: setup WNS [wcc::worst_slack $scene max] ps, hold WNS [wcc::worst_slack $scene min] ps"
  }
}

# The functional mode for the query
foreach name $case_ports {
  set_case_analysis 0 [get_ports $name]
}
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni $case_ports} { lappend inputs $port }
}

# The registers on port paths, as database instances by name
set port_registers [dict create]
proc add_register {pin} {
  global block port_registers
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} return
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock] || [$inst findITerm CLK] eq "NULL"} return
  dict set port_registers [$inst getName] $inst
}
foreach scene $scenes {
  foreach path [find_timing_paths -from $inputs -path_delay max -scenes $scene -group_path_count 1000000 \
      -endpoint_path_count 1] {
    add_register [get_property $path endpoint]
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -scenes $scene -group_path_count 1000000 \
      -endpoint_path_count 64 -unique_paths_to_endpoint] {
    add_register [get_property $path startpoint]
  }
}
if {![dict size $port_registers]} {
  error "eco_port_clock: no register on a port path"
}
puts "eco_port_clock: [dict size $port_registers] registers on port paths"

# {instance {corner offset_ps}}: each port register's clock arrival from the mean of all registers, the worst offset
# at each corner, and the leaf drivers to swap
proc measure {} {
  global clock port_registers
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict size $means]} {
    error "eco_port_clock: the clock $clock has no tree"
  }
  set offsets {}
  dict for {inst_name inst} $port_registers {
    set pin [sta::find_pin "$inst_name/CLK"]
    if {$pin eq "NULL" || $pin eq ""} {
      error "eco_port_clock: no clock pin on $inst_name"
    }
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $arrivals $name]} continue
    dict for {corner time} [dict get $arrivals $name] {
      dict set offsets $inst_name $corner [expr {($time - [dict get $means $corner]) * 1e12}]
    }
  }
  return [list $means $offsets]
}
proc report_offsets {label means offsets} {
  dict for {corner mean} $means {
    set worst 0
    set worst_name ""
    dict for {inst_name corners} $offsets {
      if {[dict exists $corners $corner] && abs([dict get $corners $corner]) > abs($worst)} {
        set worst [dict get $corners $corner]
        set worst_name $inst_name
      }
    }
    puts [format "eco_port_clock: %s %s: mean clock arrival %.1f ps, worst port register %+.1f ps (%s)" \
      $label $corner [expr {$mean * 1e12}] $worst $worst_name]
  }
}
# The next twin of a cell, faster (step -1) or slower (step 1), or NULL
proc twin {inst step} {
  if {![regexp {^(.*_ASAP7_75t_)([A-Z]+)$} [[$inst getMaster] getName] -> stem vt]} { return NULL }
  set order {SL L R}
  set at [lsearch -exact $order $vt]
  set next [expr {$at + $step}]
  if {$at < 0 || $next < 0 || $next >= [llength $order]} { return NULL }
  return [[ord::get_db] findMaster $stem[lindex $order $next]]
}

report_state "routed"
lassign [measure] means offsets
report_offsets "routed" $means $offsets
set swapped 0
set tried [dict create]
for {set round 0} {$round < 4} {incr round} {
  set changed 0
  foreach inst_name [lsort [dict keys $offsets]] {
    set late 0
    set early 0
    dict for {corner offset} [dict get $offsets $inst_name] {
      if {$offset > $target} { set late 1 }
      if {$offset < -$target} { set early 1 }
    }
    if {$late == $early} continue
    set leaf [wcc::driver_of [[dict get $port_registers $inst_name] findITerm CLK]]
    if {$leaf eq "NULL" || [dict exists $tried [$leaf getName]]} continue
    dict set tried [$leaf getName] 1
    set master [twin $leaf [expr {$late ? -1 : 1}]]
    if {$master eq "NULL"} {
      puts "eco_port_clock: [$leaf getName] ([[$leaf getMaster] getName]) has no [expr {$late ? "faster" : "slower"}] twin for $inst_name"
      continue
    }
    set old [[$leaf getMaster] getName]
    $leaf swapMaster $master
    set figures [lmap {corner offset} [dict get $offsets $inst_name] { format "%s %+.1f ps" $corner $offset }]
    puts [format "eco_port_clock: %s %s to %s, for %s (%s)" [$leaf getName] $old [$master getName] $inst_name \
      [join $figures ", "]]
    incr swapped
    incr changed
  }
  if {!$changed} break
  lassign [measure] means offsets
  report_offsets "round [expr {$round + 1}]" $means $offsets
}
puts "eco_port_clock: $swapped leaf clock drivers swapped"

# Back to the constraints that were read, which the database carries on
foreach name $case_ports {
  unset_case_analysis [get_ports $name]
}
report_state "after the swaps"

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
orfs_write_sdc $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).sdc

# Only masters were swapped, so the parasitics read above still describe the written database
if {$::env(ECO_OUTPUT) eq $::env(ECO_INPUT)} {
  file mtime $spef [file mtime $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb]
}
