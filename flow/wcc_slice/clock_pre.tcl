# Clock trunk, leaf buffers, clock gates and SRAM clock buffers

source $::env(WCC_FLOW_LIB)/wcc_flow.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# Estimate clock wires on M5, because the platform's 51 ohm/um default is for thin layers and M5 has about 19
set_wire_rc -clock -layer M5

# Sort the clock port's loads into flops, clock gates and SRAMs
set clock_net [[$block findBTerm clk] getNet]
set flops {}
set gates {}
set srams {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    lappend gates $inst
  } elseif {[regexp {^(DFF|SDF)} $master]} {
    lappend flops $inst
  } elseif {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  } else {
    error "clock net drives [$inst getName], a $master"
  }
}
puts "clock_pre: clk drives [llength $flops] flops, [llength $gates] clock gates and [llength $srams] SRAMs"

# Measure the logic column between the SRAM columns
# The flow sources this file inside a procedure, so the figures that the procedures below read are made global.
global core_top tier_height middle
set banks [wcc::sram_banks]
set core [$block getCoreArea]
set column_left [wcc::um [[[dict get $banks 0] getBBox] xMax]]
set column_right [wcc::um [[[dict get $banks 1] getBBox] xMin]]
set middle [expr {($column_left + $column_right) / 2.0}]
set core_bottom [wcc::um [$core yMin]]
set core_top [wcc::um [$core yMax]]
set tier_height [expr {($core_top - $core_bottom) / 4.0}]

# Return the centre of an instance's pin, in microns
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [wcc::um [expr {([$box xMin] + [$box xMax]) / 2}]] [wcc::um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Create a clock buffer at a place, driven by a net, and return its output net
proc clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [wcc::dbu $x] [wcc::dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# Return the median of a list of numbers
proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# Return the mean point of a list of {x y} points
proc centroid {points} {
  set count [llength $points]
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / $count}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / $count}]
  return [list $x $y]
}

# Split a list of {item x y} members into compact groups of at most max_count members and max_span um across
# The group is cut at the median of its longer side until both bounds hold, so the groups follow the placement.
proc split_groups {members max_count max_span} {
  set xs [lmap member $members {lindex $member 1}]
  set ys [lmap member $members {lindex $member 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $members] <= $max_count && max($width, $height) <= $max_span} {
    return [list $members]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $index $members]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $max_count $max_span] \
    [split_groups [lrange $sorted $half end] $max_count $max_span]]
}

# Split a list of {item x y ...} members into 2^levels groups of equal count, cutting each at the median of its
# longer side
proc split_even {members levels} {
  if {$levels == 0} {
    return [list $members]
  }
  set xs [lmap member $members {lindex $member 1}]
  set ys [lmap member $members {lindex $member 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $members]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_even [lrange $sorted 0 [expr {$half - 1}]] [expr {$levels - 1}]] \
    [split_even [lrange $sorted $half end] [expr {$levels - 1}]]]
}

# Leaf groups: at most 24 clock pins within 40 um, each driven by one cell straight from a tier driver
# The leaf cells, clock gates and SRAM clock buffers hang on the clock port's net until the trunk is built, and the
# trunk's drivers are then placed over them. Slice run 09 clocked its registers through a clock gate or tap and
# then two levels of tree buffers (BUFx12, 24 ps each at SS before any load), so the registers arrived 320 to
# 457 ps after the pin. A group of 24 pins within 40 um loads its driver with about 45 fF, which an ICGx8DC or a
# BUFx16f drives in about 35 to 40 ps at SS with a slew near 60 ps (smaller groups get smaller gates, see
# gate_master), so the two tree levels go and each register is two cells below its tier driver. Groups of at
# most 20 within 24 um gave over a thousand gate copies, because many gates' registers are scattered.
set leaf_count 24
set leaf_span 40.0

# Gated groups of 12 clock pins or more are cut again until they lie within 28 um
# A clock gate drives less than a BUFx16f, and its routed leaf net runs on M2 and M3. In slice run 15b, gates of 16
# registers over 35 to 39 um (granule rows) read up to 90 ps at their far registers at SS with 40 to 48 ps at their
# own output, where gates of four registers over 37 to 40 um read up to 60 ps; sign-off read 82.4 ps at TT against
# 60 ps. Cutting every gated group to 28 um (slice run 16's first tree) made 1,015 gate copies where run 15b had 615,
# and the enables, each now spread over more copies, missed setup at the gates by up to 139.6 ps at the tree step.
set gate_big_count 12
set gate_big_span 28.0
global leaf_groups
set leaf_groups [dict create]

# Ungated flops: one BUFx16f a group
set members [lmap flop $flops {concat [list $flop] [pin_centre [$flop findITerm CLK]]}]
set leaf_index 0
foreach group [split_groups $members $leaf_count $leaf_span] {
  lassign [centroid [lmap member $group {lrange $member 1 2}]] x y
  set leaf [clock_buffer clk_leaf_$leaf_index BUFx16f_ASAP7_75t_SL $x $y $clock_net]
  foreach member $group {
    set pin [[lindex $member 0] findITerm CLK]
    $pin disconnect
    $pin connect $leaf
  }
  dict set leaf_groups clk_leaf_$leaf_index [lmap member $group {[lindex $member 0] getName}]
  incr leaf_index
}

# A gate whose enable comes from a slice input through logic alone (eg_ready into the egress output gate) stays
# whole, with a tree below it. Its enable has only the slice's share of the cycle, and copies spread over its
# registers would have to be reached from the pin within it.
proc fed_by_port {net} {
  set queue [list [list $net 0]]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net depth
    if {$net eq "NULL" || $depth > 8 || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set inst [$driver getInst]
      if {[regexp {^(DFF|SDF|ICG)} [[$inst getMaster] getName]]} {
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend queue [list [$input getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return 0
}

# Return the clock gate cell for a group of registers
# An ICGx8DC drives 24 registers in about 35 ps at SS but loads its tier driver with 5.9 fF; an ICGx5 or ICGx3
# loads it with 2.2 fF and drives a smaller group about as fast. With ICGx8DC everywhere, the tier drivers carried
# up to 149 fF and took up to 129 ps.
# In slice run 15b, ICGx5 gates of 15 tag registers read 52 to 57 ps at their own output at SS, so the ICGx8DC
# starts at 12 registers.
proc gate_master {count} {
  if {$count >= 12} {
    return ICGx8DC_ASAP7_75t_SL
  }
  if {$count >= 6} {
    return ICGx5_ASAP7_75t_SL
  }
  return ICGx3_ASAP7_75t_SL
}

# Gated registers: one copy of their clock gate a group
# Every copy takes the gate's enable and test enable, so the copies are one gate cloned for placement and the
# function is unchanged. The original gate keeps the largest group.
set tree_nets {}
set clone_count 0
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set members {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lappend members [concat [list $iterm] [pin_centre $iterm]]
    }
  }
  if {[llength $members] == 0} {
    error "clock gate [$gate getName] drives nothing"
  }
  if {[fed_by_port [[$gate findITerm ENA] getNet]]} {
    puts "clock_pre: [$gate getName] is fed by a slice input and stays whole"
    $gate swapMaster [$db findMaster ICGx4_ASAP7_75t_SL]
    lassign [centroid [lmap member $members {lrange $member 1 2}]] x y
    $gate setLocation [wcc::dbu $x] [wcc::dbu $y]
    $gate setPlacementStatus PLACED
    lappend tree_nets $gated
    continue
  }
  set groups {}
  foreach group [split_groups $members $leaf_count $leaf_span] {
    if {[llength $group] >= $gate_big_count} {
      lappend groups {*}[split_groups $group $leaf_count $gate_big_span]
    } else {
      lappend groups $group
    }
  }
  set groups [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $groups]
  set enable [[$gate findITerm ENA] getNet]
  set test_enable [[$gate findITerm SE] getNet]
  set copy 0
  foreach group $groups {
    set master [$db findMaster [gate_master [llength $group]]]
    if {$copy == 0} {
      set cell $gate
      $cell swapMaster $master
    } else {
      set cell [odb::dbInst_create $block $master "[$gate getName]_c$copy"]
      [$cell findITerm ENA] connect $enable
      [$cell findITerm SE] connect $test_enable
      set net [odb::dbNet_create $block "[$gated getName]_c$copy"]
      $net setSigType CLOCK
      [$cell findITerm GCLK] connect $net
      foreach member $group {
        set pin [lindex $member 0]
        $pin disconnect
        $pin connect $net
      }
      incr clone_count
    }
    lassign [centroid [lmap member $group {lrange $member 1 2}]] x y
    $cell setLocation [wcc::dbu $x] [wcc::dbu $y]
    $cell setPlacementStatus PLACED
    [$cell findITerm CLK] connect $clock_net
    dict set leaf_groups [$cell getName] [lmap member $group {[[lindex $member 0] getInst] getName}]
    incr copy
  }
}

# Give each SRAM clock pin its own buffer beside the pin
# The buffer hangs on a quarter buffer, one level above the leaf cells (see below), so that the SRAM leads its
# flops. clock_post.tcl measures the lead and sizes these buffers to bring it near 40 ps.
dict for {bank sram} $banks {
  set pin [$sram findITerm clk]
  lassign [pin_centre $pin] x y
  set side [expr {[$sram getOrient] eq "MY" ? 1.0 : -3.0}]
  $pin disconnect
  $pin connect [clock_buffer clk_sram_$bank BUFx4_ASAP7_75t_L [expr {$x + $side}] $y $clock_net]
}

# Build the trunk down the middle of the logic column
# The leaf-level inputs (about 770 in slice run 15b) are split into 64 compact groups of equal count, each with a
# tier driver at its centre. The 64 drivers are split the same way into eight groups, each fed by a quarter buffer
# at its centre, and the quarter buffers into three runs north to south, each fed by a half buffer (see below). The
# clock pin drives the centre buffer, which feeds the halves, so every leaf cell is five buffers from the pin and
# few buffers drive more than a dozen inputs. With 32 tier drivers hung straight on the halves, each half drove 16 inputs over 170 um
# (100 fF) and its far drivers saw the clock up to 50 ps after its near ones, and each tier driver carried 23 leaf
# cells (up to 113 fF, 126 ps at SS). Trunk, leaf and gate cells are SLVT, which takes about a quarter off each
# stage at SS for about 800 cells.
set leaf_inputs {}
set sram_inputs {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  if {[string match clk_sram_* [[$iterm getInst] getName]]} {
    lappend sram_inputs [concat [list $iterm] [pin_centre $iterm]]
  } else {
    lappend leaf_inputs [concat [list $iterm] [pin_centre $iterm]]
  }
}
set tier_groups [lmap group [split_even $leaf_inputs 6] {
  concat [list $group] [centroid [lmap member $group {lrange $member 1 2}]]
}]
set quarter_groups [lmap group [split_even $tier_groups 3] {
  concat [list $group] [centroid [lmap member $group {lrange $member 1 2}]]
}]
set quarter_groups [lsort -real -decreasing -index 2 $quarter_groups]
set trunk_x [expr {$middle - 1.0}]

# Hang the quarter buffers, north to south, on three half buffers, cutting the row where the longest half net is
# shortest, and stand each half buffer at the middle of its quarters
# The quarter groups hold equal counts, not equal lengths of the column. In slice run 15b the north half spanned
# quarters from 315.6 to 154.7 um and the south half 106.4 to 28.1 um: the north half buffer's net read 91 ps of
# slew at SS, and the quarters nearest the centre were clocked through a 90 um detour north and back, so that
# their registers came latest (the groups' means ran to 345.6 ps, and the earlier groups were delayed to 330.9).
set quarter_ys [lmap quarter $quarter_groups {lindex $quarter 2}]
set best ""
for {set first 1} {$first <= 6} {incr first} {
  for {set second [expr {$first + 1}]} {$second <= 7} {incr second} {
    set spans [list [expr {[lindex $quarter_ys 0] - [lindex $quarter_ys [expr {$first - 1}]]}] \
      [expr {[lindex $quarter_ys $first] - [lindex $quarter_ys [expr {$second - 1}]]}] \
      [expr {[lindex $quarter_ys $second] - [lindex $quarter_ys 7]}]]
    set longest [tcl::mathfunc::max {*}$spans]
    if {$best eq "" || $longest < [lindex $best 0]} {
      set best [list $longest $first $second]
    }
  }
}
lassign $best longest first second
set half_of {}
set half_y {}
foreach {from to} [list 0 [expr {$first - 1}] $first [expr {$second - 1}] $second 7] {
  lappend half_y [expr {([lindex $quarter_ys $from] + [lindex $quarter_ys $to]) / 2.0}]
  for {set k $from} {$k <= $to} {incr k} {
    lappend half_of [expr {[llength $half_y] - 1}]
  }
}

# Stand a buffer at the clock pin, so that the top's leaf buffer drives one input and not the 175 um run to the
# centre. With the run on the pin's own net, the slice's flops arrived 67 ps later behind a BUFx2.
set pin_x [wcc::um [[[$block findBTerm clk] getBBox] xMin]]
foreach member [concat $leaf_inputs $sram_inputs] {
  [lindex $member 0] disconnect
}
set pin_net [clock_buffer clk_pin BUFx24_ASAP7_75t_SL [expr {$pin_x - 1.0}] [expr {$core_top - 2.0}] $clock_net]

# Repeat the run from the pin buffer to the centre, which is about 190 um long
# Unrepeated, its wire took 142 ps at SS once routed in slice run 10 (102 ps estimated on M5), against about 95 ps
# for two halves of it behind a repeater. Runs are cut into pieces of at most 110 um. On run 10's placement, timed
# on global routes before their repair, the repeater took the registers' mean from 380.4 to 370.9 ps and the latest
# from 432.6 to 416.2 ps.
set centre_y [expr {([lindex $half_y 0] + [lindex $half_y end]) / 2.0}]
set run_from_y [expr {$core_top - 2.0}]
set pieces [expr {int(ceil(abs($run_from_y - $centre_y) / 110.0))}]
set run_net $pin_net
for {set piece 1} {$piece < $pieces} {incr piece} {
  set y [expr {$run_from_y + ($centre_y - $run_from_y) * $piece / double($pieces)}]
  set run_net [clock_buffer clk_run_$piece BUFx24_ASAP7_75t_SL $trunk_x $y $run_net]
}
set centre [clock_buffer clk_centre BUFx24_ASAP7_75t_SL $trunk_x $centre_y $run_net]
set halves [lmap y $half_y index {0 1 2} {clock_buffer clk_half_$index BUFx24_ASAP7_75t_SL $trunk_x $y $centre}]
set loads {}
set tier_index 0
set quarter_points {}
foreach quarter $quarter_groups quarter_index {0 1 2 3 4 5 6 7} {
  lassign $quarter tiers x y
  set quarter_net [clock_buffer clk_quarter_$quarter_index BUFx24_ASAP7_75t_SL $x $y \
    [lindex $halves [lindex $half_of $quarter_index]]]
  lappend quarter_points [list $quarter_net $x $y]
  foreach tier $tiers {
    lassign $tier group x y
    set net [clock_buffer clk_tier_$tier_index BUFx24_ASAP7_75t_SL $x $y $quarter_net]
    foreach member $group {
      [lindex $member 0] connect $net
    }
    lappend loads [llength $group]
    incr tier_index
  }
}
# Hang each SRAM clock buffer on its nearest quarter buffer, one level above the leaf cells
# On a tier driver beside the leaf cells, the SRAMs led their launching flops by only 7 to 30 ps even behind a
# BUFx12f, against the 40 ps that the hold at their pins asks for. One level up, the buffer's size sets the lead.
foreach member $sram_inputs {
  lassign $member iterm x y
  set nearest [lindex [lsort -real -index 1 [lmap point $quarter_points {
    list [lindex $point 0] [expr {abs([lindex $point 1] - $x) + abs([lindex $point 2] - $y)}]
  }]] 0 0]
  $iterm connect $nearest
}
# Route the trunk at twice the spacing
# The trunk's nets, from the pin buffer to the quarter buffers, run up to 190 um, mostly on M5. At minimum width and
# spacing the routed run from the pin buffer to the centre took 142 ps at SS in slice run 10. A rule of twice the
# width as well took the registers' mean from 370.9 to 309.3 ps on run 10's placement at global routing, but M4 and
# M5 allow only the widths of their width tables (0.024 um, then 0.12 um), and the detailed router left 66 Rect Only
# violations on the wide wires; five times the width stops global routing (GRT-0228, see wcc::drop_ndrs). So the
# rule keeps the minimum width and doubles the spacing, which takes off much of each wire's coupling capacitance.
# The tier nets, 20 to 40 um each, keep the default rule.
create_ndr -name CLK_TRUNK_2S -spacing {M2 0.036 M3 0.036 M4 0.048 M5 0.048 M6 0.064} \
  -width {M2 0.018 M3 0.018 M4 0.024 M5 0.024 M6 0.032}
set trunk_nets 0
foreach net [$block getNets] {
  if {[regexp {^clk_(pin|run_[0-9]+|centre|half_[0-9]+|quarter_[0-9]+)_clk$} [$net getName]]} {
    assign_ndr -ndr CLK_TRUNK_2S -net [$net getName]
    incr trunk_nets
  }
}
puts "clock_pre: $trunk_nets trunk nets at twice the spacing"

puts [format "clock_pre: %d tier drivers with %d to %d loads under 8 quarter buffers, halves at %.1f, %.1f and %.1f um\
  over %d, %d and %d quarters, longest half span %.1f um" $tier_index [tcl::mathfunc::min {*}$loads] \
  [tcl::mathfunc::max {*}$loads] {*}$half_y $first [expr {$second - $first}] [expr {8 - $second}] $longest]

# Build a tree below each whole gate alone
# The leaf groups need none, and the tree builder leaves unlisted nets as they are. Clusters of up to 30 sinks
# within 30 um and buffers at most 50 um apart keep such a tree at two levels. The names go to the tree builder as
# one string, because names with escaped brackets are not found in a Tcl list. With no whole gate, the tree
# builder is given bank 0's clock buffer net alone, which it skips as a net of one sink (CTS-0041), and it then
# adds nothing.
set tree_names [lmap net $tree_nets {$net getName}]
if {[llength $tree_names] == 0} {
  set ::env(CTS_ARGS) [list -clk_nets clk_sram_0_clk]
} else {
  set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -buf_list $::env(CTS_BUF_LIST) \
    -sink_clustering_size 30 -sink_clustering_max_diameter 30 -distance_between_buffers 50 \
    -clk_nets [join $tree_names " "]]
}
set sizes [lmap {driver names} $leaf_groups {llength $names}]
puts "clock_pre: [llength $sizes] leaf groups of 1 to [tcl::mathfunc::max {*}$sizes] clock pins,\
  [llength [lsearch -all -inline -not -regexp $sizes {^([1-7])$}]] of 8 or more"
puts "clock_pre: trunk of [expr {75 + $pieces}] buffers, $leaf_index leaf buffers,\
  [llength $gates] clock gates and $clone_count copies, [llength $tree_names] nets for the tree builder"
