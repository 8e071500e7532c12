# Slice pin placement

source $::env(WCC_FLOW_LIB)/wcc_flow.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set die_top [wcc::um [$die yMax]]
set middle [expr {([wcc::um [$die xMin]] + [wcc::um [$die xMax]]) / 2.0}]

# Span the logic column, between the two SRAM columns
set banks [wcc::sram_banks]
set span_left [wcc::um [[[dict get $banks 0] getBBox] xMax]]
set span_right [wcc::um [[[dict get $banks 1] getBBox] xMin]]

# Keep the pins where the top was laid out against them
# Each slice run used to place its own pins inside the groups below, so a new slice run moved pins by up to a few um
# and the top had to be laid out again. With a position file the pins keep the exact shapes of the slice master in
# the top's layout, and a new slice drops into the top.
if {[env_var_exists_and_non_empty WCC_PIN_POSITIONS]} {
  source $::env(WCC_PIN_POSITIONS)
  puts "pins: [llength [$block getBTerms]] pins from [file tail $::env(WCC_PIN_POSITIONS)]"
  return
}

# Put the clock at the middle of the north edge, where the top's tree reaches the slice
place_pin -pin_name clk -layer M5 -location [list $middle $die_top] -pin_size {0.024 0.4} \
  -force_to_die_boundary

# Group the other pins by function, west to east as the top's strip meets them
set groups {
  write  {wr_*}
  snoop  {sn_*}
  egress {eg_* egd_*}
  test   {tst_* bist_* rst_n}
}
set total 0
dict for {group patterns} $groups {
  set names {}
  foreach pattern $patterns {
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]] && [$bterm getSigType] eq "SIGNAL"} {
        lappend names [$bterm getName]
      }
    }
  }
  dict set members $group [lsort -dictionary $names]
  incr total [llength $names]
}

# Share the span among the groups by pin count
set left $span_left
dict for {group names} $members {
  set width [expr {($span_right - $span_left) * [llength $names] / double($total)}]
  set right [expr {$left + $width}]
  set_io_pin_constraint -pin_names $names -region [format "top:%.3f-%.3f" $left $right]
  puts [format "pins: %-6s %3d pins from %.2f to %.2f um" $group [llength $names] $left $right]
  set left $right
}
