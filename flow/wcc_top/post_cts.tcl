# Clock balance and timing repair after the tree
# The top's registers are brought to the slices' flops, whose arrival is the slice clk pins' mean plus the slice's
# own insertion delay, read from its slow view. Each tap buffer and clock gate gets a chain of buffers in front of
# it, and each leaf net (the net on a register's clock pin) that is still early gets one between its driver and its
# registers, so the trunks stay shared. The constraints are read with the tree built before the balance, so that
# its slack bounds see the port budgets counted from the mean arrival, and again after it.

source $::env(WCC_FLOW_LIB)/wcc_flow.tcl

# The flow sources this file inside a procedure, so the names that the procedures below share are declared global
global slice_latency slice_tree slice_pins register_pins chain_master chain_count step skew_margin port_registers \
  port_lead
set block [ord::get_db_block]
estimate_parasitics -placement
set_propagated_clock [all_clocks]

# The slice's flops are taken at the middle of the view's insertion delay, because the view gives no mean.
set slice_tree [wcc::slice_tree $::env(SLICE_LIB_SLOW)]
set slice_latency [expr {([lindex $slice_tree 0] + [lindex $slice_tree 1]) / 2.0}]
puts [format "Slice insertion delay from %s: %.1f to %.1f ps, flops taken at %.1f ps" \
  [file tail $::env(SLICE_LIB_SLOW)] {*}$slice_tree $slice_latency]

# Return the least, mean and greatest late arrival over a list of clock pins, in ps
proc arrivals {pins} {
  set values {}
  foreach pin $pins {
    lappend values [get_property [get_pins $pin] arrival_max_rise]
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

# Print the clock arrivals of the slices, of the slices' flops as the view implies them, and of the top's registers
proc report_arrivals {label} {
  global slice_pins register_pins slice_tree
  lassign [arrivals $slice_pins] slice_min slice_mean slice_max
  lassign [arrivals $register_pins] top_min top_mean top_max
  set flop_min [expr {$slice_min + [lindex $slice_tree 0]}]
  set flop_max [expr {$slice_max + [lindex $slice_tree 1]}]
  puts [format "Clock %s: slice clk pins %.1f / %.1f / %.1f ps (least / mean / latest), slice flops %.1f to %.1f ps" \
    $label $slice_min $slice_mean $slice_max $flop_min $flop_max]
  puts [format "Clock %s: %d top registers %.1f / %.1f / %.1f ps, spread %.1f ps" \
    $label [llength $register_pins] $top_min $top_mean $top_max [expr {$top_max - $top_min}]]
  puts [format "Clock %s: both levels %.1f to %.1f ps, spread %.1f ps" $label [expr {min($flop_min, $top_min)}] \
    [expr {max($flop_max, $top_max)}] [expr {max($flop_max, $top_max) - min($flop_min, $top_min)}]]
}

# Find the slice clk pins and the top's register clock pins
set slice_pins {}
foreach inst [wcc::instances_of wcc_slice] {
  lappend slice_pins "[$inst getName]/clk"
}
set register_pins {}
foreach inst [wcc::flops] {
  lappend register_pins "[$inst getName]/CLK"
}
report_arrivals "after the tree"

# Bring the slice clk pins together
# Siblings of the slice trunk share a repeater count but not their wire lengths, so the pins of top run 11 spread
# over 42 ps at the tree step and 69 ps once routed, all of which adds to the spread over both levels. Buffers in
# front of the leaf buffer of each early slice bring its pin within about 15 ps of the latest as it
# was before the first round, which stays the target, since a target taken again each round rose with every
# overshoot (262.9 to 287.0 ps in three rounds). The leaf buffer itself stays the slice's driver, as the slice's
# constraints assume.
set pin_chain [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set latest [lindex [arrivals $slice_pins] 2]
for {set round 0} {$round < 3} {incr round} {
  set added 0
  foreach slice [wcc::instances_of wcc_slice] {
    set pin "[$slice getName]/clk"
    set early [expr {$latest - [get_property [get_pins $pin] arrival_max_rise]}]
    if {$early < 15.0} continue
    set leaf ""
    foreach iterm [[[$slice findITerm clk] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set leaf [$iterm getInst]
      }
    }
    set input [$leaf findITerm A]
    set name clk_pin_delay_${round}_[incr added]
    set inst [odb::dbInst_create $block $pin_chain $name]
    [$inst findITerm A] connect [$input getNet]
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    $inst setLocation {*}[$leaf getLocation]
    $inst setPlacementStatus PLACED
    $input disconnect
    $input connect $output
  }
  puts "Clock slice pins $round: $added buffers in front of early slices' leaf buffers"
  if {!$added} break
  estimate_parasitics -placement
  report_arrivals "slice pins $round"
}

# Set the target from the slices' flops, held at TOP_CLOCK_LIMIT, the latest mean arrival that leaves the top's
# registers inside the insertion budget
set limit $::env(TOP_CLOCK_LIMIT)
set slice_flops [expr {[lindex [arrivals $slice_pins] 1] + $slice_latency}]
set target [expr {min($slice_flops, $limit)}]
puts [format "Clock target: slice flops %.1f ps, limit %.1f ps, top registers balanced to %.1f ps" \
  $slice_flops $limit $target]

# Group the registers by the net on their clock pin
proc leaf_groups {} {
  set groups [dict create]
  foreach inst [wcc::flops] {
    set net [[$inst findITerm CLK] getNet]
    dict lappend groups [$net getName] "[$inst getName]/CLK"
  }
  return $groups
}

# Return the register clock pins below a tap buffer or clock gate, through the buffers of the tree
proc tree_sinks {head} {
  set sinks {}
  set pending [list $head]
  while {[llength $pending]} {
    set pending [lassign $pending inst]
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      foreach load [[$output getNet] getITerms] {
        if {![$load isInputSignal]} continue
        set sink [$load getInst]
        set master [[$sink getMaster] getName]
        if {[regexp {^(DFF|SDF)} $master]} {
          lappend sinks "[$sink getName]/CLK"
        } elseif {[string match BUF* $master]} {
          lappend pending $sink
        }
      }
    }
  }
  return $sinks
}

# Return the worst setup slack of the paths that a list of registers launches, in ps
proc launch_slack {pins} {
  set worst 1e9
  foreach pin $pins {
    foreach output [get_pins -of_objects [get_cells [string range $pin 0 end-4]] -filter "direction == output"] {
      set worst [expr {min($worst, [get_property $output slack_max])}]
    }
  }
  return $worst
}

# Put a chain of buffers between the net on some input pins and those pins
# The last buffer drives the pins and is sized to their count, the others drive one input each. The buffers are
# made in the database, because insert_buffer on a clock net stopped the tool (signal 11).
proc delay_iterms {iterms count} {
  global chain_master chain_count
  set block [ord::get_db_block]
  set input [[lindex $iterms 0] getNet]
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  set x [expr {$x / [llength $iterms]}]
  set y [expr {$y / [llength $iterms]}]
  for {set k 0} {$k < $count} {incr k} {
    set master [dict get $chain_master chain]
    if {$k == $count - 1} {
      set master [dict get $chain_master [expr {[llength $iterms] > 12 ? "wide" : "narrow"}]]
    }
    set name clk_balance_$chain_count
    incr chain_count
    set inst [odb::dbInst_create $block $master $name]
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set input $output
  }
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $input
  }
}

# Read the constraints with the tree built
set ::clock_tree_built 1
read_sdc $::env(WCC_SDC_DIR)/flow.sdc

# Bound each delay by the slack of the paths that the delayed registers launch
# A register whose launched paths are short of time is left early, as useful skew, but never earlier than the
# slices' earliest flops, so that the spread over both levels stays that of the slice.
set db [ord::get_db]
# The last buffer drives the leaf net that the tree builder sized for its own buffer: in top run 13 a BUFx4 on
# nine registers over 83 um slewed 99 ps at its output and 141 ps at the far register (SS, extracted).
set chain_master [dict create \
  chain [$db findMaster BUFx4_ASAP7_75t_L] \
  narrow [$db findMaster BUFx8_ASAP7_75t_L] \
  wide [$db findMaster BUFx12f_ASAP7_75t_L]]
set chain_count 0
set step 24.0
set skew_margin 10.0
set floor [expr {[lindex [arrivals $slice_pins] 0] + [lindex $slice_tree 0]}]
puts [format "Clock floor: slice flops from %.1f ps, no top register balanced below it" $floor]
proc delay_count {target floor least mean slack} {
  global step skew_margin
  set count [expr {int(floor(($target - $mean) / $step + 0.25))}]
  set count [expr {min($count, int(floor(($slack - $skew_margin) / $step)))}]
  set count [expr {max($count, int(ceil(($floor - $least) / $step)))}]
  return [expr {max($count, 0)}]
}

# Port registers stay within the port skew limit of the mean, whatever the slack of the paths they launch
# In top run 16, 26 of 1,661 port registers (u_ingress1 entry 0, left early as useful skew) were clocked up to
# 52.6 ps before the mean at SS, against the limit of 50 ps. A register that takes or drives a port through logic
# alone is a port register here; no leaf that holds one is left more than port_lead ps ahead of the target.
set port_lead 30.0
set port_registers [dict create]
set ports_in {}
foreach port [get_ports -filter "direction == input"] {
  # The clock and the static test inputs, which reach every scan flop's enable, are no data ports
  if {[get_full_name $port] ni {clk tst_scan_mode tst_scan_en tst_mbist_mode}} {
    lappend ports_in $port
  }
}
foreach path [find_timing_paths -from $ports_in -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} continue
  dict set port_registers [get_full_name $cell] 1
}
foreach path [find_timing_paths -to [get_ports -filter "direction == output"] -path_delay max -group_path_count 100000 \
    -endpoint_path_count 100000 -unique_paths_to_endpoint] {
  set pin [get_property $path startpoint]
  if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} continue
  dict set port_registers [get_full_name $cell] 1
}
puts "Clock port registers: [dict size $port_registers] registers take or drive a port through logic alone"
proc port_floor {pins target} {
  global port_registers port_lead
  foreach pin $pins {
    if {[dict exists $port_registers [string range $pin 0 end-4]]} {
      return [expr {$target - $port_lead}]
    }
  }
  return -1e9
}

# Find the heads of the leaf trees: the free-register tap buffers and the clock gates
set heads {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    lappend heads [list $inst CLK]
  } elseif {[string match clk_top* [$inst getName]]} {
    set leaf_tap 1
    foreach load [[[$inst findITerm Y] getNet] getITerms] {
      set load_inst [$load getInst]
      if {[$load isInputSignal] && ([string match clk_top* [$load_inst getName]] || \
        [string match ICG* [[$load_inst getMaster] getName]])} {
        set leaf_tap 0
      }
    }
    if {$leaf_tap} {
      lappend heads [list $inst A]
    }
  }
}

# Delay each head by its latest register, so that gates and their registers move together
# A gate is clocked ahead of its registers by its own delay and its leaf tree, so a delay after the gate would
# take that much more from every enable path. Every head of a round is measured before any chain goes in, because
# a new chain leaves its driver's net without parasitics until the next estimate.
for {set round 0} {$round < 3} {incr round} {
  set chains {}
  foreach head $heads {
    lassign $head inst pin
    set sinks [tree_sinks $inst]
    if {![llength $sinks]} continue
    lassign [arrivals $sinks] least mean latest
    set room [expr {min($target - $latest, [launch_slack $sinks] - $skew_margin)}]
    set count [expr {int(floor($room / $step))}]
    if {$count > 0} {
      lappend chains [list [list [$inst findITerm $pin]] $count]
    }
  }
  set added 0
  foreach chain $chains {
    delay_iterms {*}$chain
    incr added [lindex $chain 1]
  }
  puts [format "Clock heads %d: %d tap buffers and clock gates, %d buffers in front of %d of them" \
    $round [llength $heads] $added [llength $chains]]
  if {!$added} break
  estimate_parasitics -placement
  report_arrivals "heads $round"
}

# Top up each leaf by whole buffers, in rounds, because each chain changes the load of its driver
# A round rounds down, so that no leaf is pushed past the target, and the next round tops the leaf up.
for {set round 0} {$round < 4} {incr round} {
  set groups [leaf_groups]
  set chains {}
  dict for {net pins} $groups {
    lassign [arrivals $pins] least mean latest
    set count [delay_count $target $floor $least $mean [launch_slack $pins]]
    set count [expr {max($count, int(ceil(([port_floor $pins $target] - $least) / $step)))}]
    if {$count > 0} {
      set iterms {}
      foreach pin $pins {
        lappend iterms [[$block findInst [string range $pin 0 end-4]] findITerm CLK]
      }
      lappend chains [list $iterms $count]
    }
  }
  set added 0
  foreach chain $chains {
    delay_iterms {*}$chain
    incr added [lindex $chain 1]
  }
  puts [format "Clock balance %d: %d leaf nets, %d buffers on %d of them" $round [dict size $groups] $added \
    [llength $chains]]
  if {!$added} break
  estimate_parasitics -placement
  report_arrivals "balance $round"
}
report_arrivals "after balance"

# Read the constraints again, so that the port budgets count from the balanced mean
read_sdc $::env(WCC_SDC_DIR)/flow.sdc

# Repair setup and hold at both corners
set slice_latest [lindex [arrivals $slice_pins] 2]
puts [format "Clock budget: slice clk pins arrive at up to %.1f ps, against %.1f ps" \
  $slice_latest $::env(SLICE_PIN_BUDGET)]
# Bound the hold repair by its buffer share, and go on when it stops there (RSZ-0060). In top run 11 it took hold
# TNS from -97,151 to -7,385 ps with 7,700 buffers, and the next 2,000 buffers moved TNS by 500 ps while the worst
# pin, a slice scan input driven from its port, stayed at -67.1 ps (RSZ-0064). -max_passes does not bound the hold
# loop. What remains is left to the round after routing.
if {[catch {repair_timing_helper -max_buffer_percent 16} message]} {
  puts "post_cts: repair stopped at its buffer share: $message"
}
detailed_placement
estimate_parasitics -placement
report_arrivals "after repair"
