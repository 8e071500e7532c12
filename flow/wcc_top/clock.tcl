# Clock tree plan
# clk enters at the north centre. A root buffer there drives two trunks along the strip: one to the clk pin at the
# middle of each slice's north edge, and one to a row of taps for the top's own registers. Each tap is a pair of
# buffers: one drives the free registers of its span, the other the clock gates of its span, and each gate drives
# its registers. The tree builder makes only the trees below the taps and the gates. post_cts.tcl then delays early
# leaves until the top's registers meet the slices' flops, which sit the slice view's own insertion delay behind
# the slice's clk pin.

source $::env(WCC_FLOW_LIB)/wcc_flow.tcl

# The flow sources this file inside a procedure, so the names that the procedures below share are declared global
global block trunk_master leaf_master slices strip_y tap_nets tap_span max_hop
set block [ord::get_db_block]
set db [ord::get_db]
# The root and the slice trunk are SLVT, which takes about a quarter off each of their five stages at SS. In top run
# 12 the LVT trunk brought the clock to the slice clk pins 229 to 254 ps after the port, about 50 ps a stage, against
# a budget of 280 ps to the pin and 560 ps to the slices' flops. The tap trunk of the top's own registers stays LVT,
# since those registers are delayed to meet the slices' flops in any case.
set trunk_master [$db findMaster BUFx12f_ASAP7_75t_SL]
set die_width [wcc::um [[$block getDieArea] xMax]]
set strip_y [expr {[wcc::um [[$block getDieArea] yMax]] - 20.0}]

# Place a buffer at a point and connect its input
proc clock_buffer {name input_net x y {master ""}} {
  global block trunk_master
  if {$master eq ""} { set master $trunk_master }
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $input_net
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  $inst setLocation [wcc::dbu $x] [wcc::dbu $y]
  $inst setPlacementStatus PLACED
  return $output
}

# Lay repeaters along a hop, first in x at the start's height, then in y, so that no wire between two buffers of a
# trunk is longer than max_hop
# Global routing put parts of the unrepeated trunks on M2, where their delays were twice the placement estimate,
# so the trunks are cut short enough that the buffers set the delay. Hops of 60 um added a buffer more on every
# path than 90 um and were no faster.
set max_hop 90.0
proc hop_count {x1 y1 x2 y2} {
  global max_hop
  return [expr {max(0, int(ceil((abs($x2 - $x1) + abs($y2 - $y1)) / $max_hop)) - 1)}]
}
proc repeat_hop {name input_net x1 y1 x2 y2 count} {
  set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
  for {set k 1} {$k <= $count} {incr k} {
    set along [expr {$length * $k / ($count + 1.0)}]
    if {$along <= abs($x2 - $x1)} {
      set x [expr {$x1 + ($x2 > $x1 ? $along : -$along)}]
      set y $y1
    } else {
      set x $x2
      set rest [expr {$along - abs($x2 - $x1)}]
      set y [expr {$y1 + ($y2 > $y1 ? $rest : -$rest)}]
    }
    set input_net [clock_buffer ${name}_r$k $input_net $x $y]
  }
  return $input_net
}

# Find the slices and their clock pins, west to east
set slices {}
foreach inst [wcc::instances_of wcc_slice] {
  set box [$inst getBBox]
  lappend slices [list [wcc::um [expr {([$box xMin] + [$box xMax]) / 2}]] [wcc::um [$box yMax]] $inst]
}
set slices [lsort -real -index 0 $slices]

# Put the root buffer under the clk pin
set clk_net [[$block findBTerm clk] getNet]
set centre [expr {$die_width / 2.0}]
set root_net [clock_buffer clk_root $clk_net $centre [expr {$strip_y + 15.0}]]
set top_sinks {}
foreach iterm [$clk_net getITerms] {
  if {[[$iterm getInst] getName] ne "clk_root"} {
    $iterm disconnect
    $iterm connect $root_net
    if {[[[$iterm getInst] getMaster] getName] ne "wcc_slice"} {
      lappend top_sinks $iterm
    }
  }
}

# Build the slice trunk in x, splitting each group by its smallest prime factor, so that every slice pin sees the
# same number of buffers (six slices: two branches of three)
# Siblings get as many repeaters as the longest of their hops, so that the slice pins stay within a buffer delay
# of each other. The leaf buffers are BUFx8 (SLVT), the driver that the slice's own constraints assume on its clk pin,
# which carries the input of the slice's root buffer (about 17 fF).
set leaf_master [$db findMaster BUFx8_ASAP7_75t_SL]
proc trunk {name input_net from_x from_y group} {
  global slices leaf_master strip_y
  set count [llength $group]
  if {$count == 1} {
    lassign [lindex $group 0] x top inst
    set leaf [clock_buffer $name $input_net $x [expr {$top + 3.0}] $leaf_master]
    set pin [$inst findITerm clk]
    $pin disconnect
    $pin connect $leaf
    return
  }
  for {set parts 2} {$count % $parts} {incr parts} {}
  set size [expr {$count / $parts}]
  set points {}
  set repeats 0
  for {set k 0} {$k < $parts} {incr k} {
    set part [lrange $group [expr {$k * $size}] [expr {($k + 1) * $size - 1}]]
    if {$size == 1} {
      set x [lindex $part 0 0]
      set y [expr {[lindex $part 0 1] + 3.0}]
    } else {
      set x [expr {([lindex $part 0 0] + [lindex $part end 0]) / 2.0}]
      set y $strip_y
    }
    lappend points [list $part $x $y]
    set repeats [expr {max($repeats, [hop_count $from_x $from_y $x $y])}]
  }
  for {set k 0} {$k < $parts} {incr k} {
    lassign [lindex $points $k] part x y
    set net [repeat_hop ${name}_$k $input_net $from_x $from_y $x $y $repeats]
    if {$size == 1} {
      trunk ${name}_$k $net $x $y $part
    } else {
      trunk ${name}_$k [clock_buffer ${name}_$k $net $x $y] $x $y $part
    }
  }
}
set root_x $centre
set root_y [expr {$strip_y + 15.0}]
trunk clk_trunk $root_net $root_x $root_y $slices

# Build the tap trunk of the top's registers by halving the die width, in LVT
# Every tap sees the same buffers and the same wire lengths level by level. Four taps keep the gated registers
# within about 350 ps of the clock port, so that the balance has room below the insertion limit.
set tap_levels 2
set tap_span [expr {$die_width / (1 << $tap_levels)}]
set tap_nets {}
proc tap_tree {name input_net x from_x level} {
  global strip_y tap_nets tap_span
  set input_net [repeat_hop $name $input_net $from_x $strip_y $x $strip_y [hop_count $from_x $strip_y $x $strip_y]]
  if {$level == 0} {
    set free [clock_buffer $name $input_net $x $strip_y]
    set gates [clock_buffer ${name}_gates $input_net $x [expr {$strip_y + 5.0}]]
    lappend tap_nets [list $x $free $gates]
    return
  }
  set net [clock_buffer $name $input_net $x $strip_y]
  set half [expr {$tap_span * (1 << ($level - 1)) / 2.0}]
  tap_tree ${name}_0 $net [expr {$x - $half}] $x [expr {$level - 1}]
  tap_tree ${name}_1 $net [expr {$x + $half}] $x [expr {$level - 1}]
}
set trunk_master [$db findMaster BUFx12f_ASAP7_75t_L]
tap_tree clk_top $root_net $centre $centre $tap_levels
set tap_nets [lsort -real -index 0 $tap_nets]

# Hang each of the top's free registers and clock gates on the tap above its x position
# The gates are left where placement put them, beside their registers, because the tree builder moves a gate
# to its registers anyway. The tree builder then makes a tree on each tap's gate net too.
set tap_counts [lrepeat [llength $tap_nets] 0]
set gate_counts [lrepeat [llength $tap_nets] 0]
foreach iterm $top_sinks {
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  set tap [expr {min([llength $tap_nets] - 1, int([wcc::um $x] / $tap_span))}]
  lassign [lindex $tap_nets $tap] tap_x free gates
  $iterm disconnect
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $iterm connect $gates
    lset gate_counts $tap [expr {[lindex $gate_counts $tap] + 1}]
  } else {
    $iterm connect $free
    lset tap_counts $tap [expr {[lindex $tap_counts $tap] + 1}]
  }
}
puts "Clock plan: [llength $slices] slice pins on the trunk, [llength $tap_nets] taps with ($tap_counts) free registers and ($gate_counts) clock gates"

# List the tap nets and every gated net for the tree builder, which otherwise rebuffers both trunks
set tree_nets {}
foreach tap $tap_nets {
  lappend tree_nets [[lindex $tap 1] getName] [[lindex $tap 2] getName]
}
set gates 0
foreach inst [wcc::instances_of ICG*] {
  lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  incr gates
}
# The names go over as one string, because the tree builder splits them at spaces and a list would escape brackets
# Leaf clusters are held to 12 registers within 16 um. With the tree builder's own bounds, top run 13's routed leaf
# nets spanned up to 83 um on M2 and M3: 78 register clock pins slewed over 70 ps at SS (141 ps at the worst,
# bist_fail_q[45]), sign-off read 118 ps at TT against 60 ps, and the routed registers arrived 37 ps later on average
# than the tree step's estimate (66 ps under the collector hops' gates), which the balance cannot see.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -clk_nets [join $tree_nets " "] \
  -sink_clustering_size 12 -sink_clustering_max_diameter 16 \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -root_buf BUFx12f_ASAP7_75t_L]
puts "Clock plan: [llength $tree_nets] nets for the tree builder, $gates of them behind clock gates"
