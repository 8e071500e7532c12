# Clock balance of the routed top, sourced by eco.tcl ahead of setup and hold repair (ECO_CLOCK_BALANCE = 1)
#
# The clock tree step balances the top on estimated wires, and routing then moves the arrivals. Top run 18, timed
# flat with slice run 14 (make checks-clock-tree), had its slice clk pins at 185.3 to 220.8 ps at SS where the tree
# step had left them at 224.7 to 230.3 ps, and its registers at 468.2 to 613.8 ps where it had left them at 496.5
# to 543.6 ps, so the spread over both levels was 148.0 ps against 100 ps. The slice clk pin that came latest had
# two of the tree step's delay buffers in front of its leaf buffer.
#
# Every change here is a buffer put in or taken out in front of a driver's input, at the driver's own place, so the
# wires that the extraction measured stay as they are and the arrivals read after each change hold. The wires of
# the nets whose pins change are routed again with the other touched nets.
#   1. The slice clk pins: the tree step's delay buffers in front of each slice's leaf buffer are taken out, and
#      each slice gets whole delay buffers again until its pin is within half a buffer of the latest pin.
#   2. The top's registers: each leaf net (the net on register clock pins) whose mean is early of the target gets
#      whole buffers in front of its driver, bounded by the slack of the paths that its registers launch and by
#      ECO_CLOCK_LATEST for its latest register. The target is the slices' flops as the slow view of the slice
#      gives them (the middle of its insertion delay) behind the mean slice clk pin, held at TOP_CLOCK_LIMIT.
# Late registers are left to the clock slew step before this one, which sizes or splits their drivers.

source $::env(WCC_FLOW_LIB)/wcc_flow.tcl

namespace eval eco_clock {
  variable pad_master BUFx2_ASAP7_75t_L
  variable chain_master BUFx4_ASAP7_75t_L
  variable count 0
}

# Late arrival of the rising clock at an instance pin, in ps
proc eco_clock::arrival {inst pin} {
  return [get_property [sta::find_pin "[$inst getName]/$pin"] arrival_max_rise]
}

# The instance driving the net on an input pin, or NULL
proc eco_clock::driver_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return NULL }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} { return [$other getInst] }
  }
  return NULL
}

# Put one buffer of a master in front of an instance's input pin, at the instance's place
proc eco_clock::pad {inst pin_name master} {
  variable count
  set block [ord::get_db_block]
  set pin [$inst findITerm $pin_name]
  set input [$pin getNet]
  set name eco_clock_pad_$count
  incr count
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$buffer findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  $pin disconnect
  $pin connect $output
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
}

# Take a one-input buffer out: its loads go to its input net
proc eco_clock::unpad {buffer} {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  foreach iterm $loads {
    $iterm disconnect
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  foreach iterm $loads {
    $iterm connect $input
  }
}

# 1. Slice clk pins
set eco_clock_slices {}
foreach inst [wcc::instances_of wcc_slice] {
  set leaf [eco_clock::driver_of [$inst findITerm clk]]
  if {$leaf eq "NULL"} { error "eco_clock: no driver on [$inst getName]/clk" }
  set removed 0
  while {1} {
    set up [eco_clock::driver_of [$leaf findITerm A]]
    if {$up eq "NULL" || ![regexp {^(clk_pin_delay_|eco_clock_pad_)} [$up getName]]} break
    eco_clock::unpad $up
    incr removed
  }
  lappend eco_clock_slices [list $inst $leaf $removed]
}
set pin_times [lmap slice $eco_clock_slices {eco_clock::arrival [lindex $slice 0] clk}]
set pin_target [tcl::mathfunc::max {*}$pin_times]
puts [format "eco_clock: slice clk pins %.1f to %.1f ps without the tree step's %d delay buffers" \
  [tcl::mathfunc::min {*}$pin_times] $pin_target [tcl::mathop::+ {*}[lmap slice $eco_clock_slices {lindex $slice 2}]]]
set pads 0
foreach slice $eco_clock_slices {
  lassign $slice inst leaf
  for {set k 0} {$k < 6} {incr k} {
    set before [eco_clock::arrival $inst clk]
    if {$pin_target - $before < 10.0} break
    eco_clock::pad $leaf A $eco_clock::pad_master
    set after [eco_clock::arrival $inst clk]
    # Keep the buffer only if it brings the pin nearer the target
    if {abs($pin_target - $after) > abs($pin_target - $before)} {
      eco_clock::unpad [eco_clock::driver_of [$leaf findITerm A]]
      break
    }
    incr pads
  }
}
set pin_times [lmap slice $eco_clock_slices {eco_clock::arrival [lindex $slice 0] clk}]
set pin_mean [expr {[tcl::mathop::+ {*}$pin_times] / double([llength $pin_times])}]
puts [format "eco_clock: %d delay buffers in front of the slices' leaf buffers, slice clk pins %.1f to %.1f ps" \
  $pads [tcl::mathfunc::min {*}$pin_times] [tcl::mathfunc::max {*}$pin_times]]

# 2. Top registers
lassign [wcc::slice_tree $::env(SLICE_LIB_SLOW)] tree_min tree_max
set target [expr {min($pin_mean + ($tree_min + $tree_max) / 2.0, $::env(TOP_CLOCK_LIMIT))}]
set latest_limit [expr {[info exists ::env(ECO_CLOCK_LATEST)] ? $::env(ECO_CLOCK_LATEST) : 590.0}]
set step 24.0
set skew_margin 10.0
proc eco_clock::launch_slack {insts} {
  set worst 1e9
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
        set worst [expr {min($worst, [get_property $pin slack_max])}]
      }
    }
  }
  return $worst
}
# Every leaf net is measured before any buffer goes in
set groups [dict create]
foreach inst [wcc::flops] {
  set net [[$inst findITerm CLK] getNet]
  dict lappend groups [$net getName] $inst
}
set chains {}
set early 0
set times {}
dict for {name insts} $groups {
  set values [lmap inst $insts {eco_clock::arrival $inst CLK}]
  lappend times {*}$values
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  set latest [tcl::mathfunc::max {*}$values]
  set count [expr {int(floor(($target - $mean) / $step + 0.25))}]
  set count [expr {min($count, int(floor(([eco_clock::launch_slack $insts] - $skew_margin) / $step)))}]
  set count [expr {min($count, int(floor(($latest_limit - $latest) / $step)))}]
  if {$count > 0} {
    set driver [eco_clock::driver_of [[lindex $insts 0] findITerm CLK]]
    if {$driver eq "NULL"} continue
    set pin [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    lappend chains [list $driver $pin $count]
    incr early
  }
}
puts [format "eco_clock: %d top registers %.1f to %.1f ps, target %.1f ps (slice view %.1f to %.1f ps), latest %.1f" \
  [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $target $tree_min $tree_max \
  $latest_limit]
set added 0
foreach chain $chains {
  lassign $chain driver pin count
  for {set k 0} {$k < $count} {incr k} {
    eco_clock::pad $driver $pin $eco_clock::chain_master
    incr added
  }
}
set times [lmap inst [wcc::flops] {eco_clock::arrival $inst CLK}]
puts [format "eco_clock: %d buffers in front of %d leaf drivers, top registers now %.1f to %.1f ps" $added $early \
  [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
