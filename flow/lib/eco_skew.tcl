# Setup repair by clock skew on a routed database: slower threshold voltage on the clock cells of a late capture
#
# For each endpoint still short of setup at the slow corner, the cells that clock its register alone are the delay
# buffers that the clock tree step put in front of its leaf driver and that leaf driver itself. Each is swapped for
# its twin of the next slower threshold voltage (SL to L to R), which shares its layout, so no wire changes and the
# extracted parasitics stand, as in the threshold-voltage stage (eco_vt.tcl). A swap is kept only if the endpoint
# gains, the paths that the leaf's registers launch keep ECO_SKEW_SETUP_FLOOR ps of setup at the slow corner, and
# the paths that they capture keep ECO_SKEW_HOLD_FLOOR ps of hold at every corner, and neither the worst setup at
# the slow corner nor the worst hold falls. Slice run 16 ended 1.6 ps short
# on one endpoint whose capturing leaf arrived 43 ps ahead of the launching leaf after routing, with every cell of
# the data path already SLVT.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT).odb $::env(ECO_INPUT).sdc
set_propagated_clock [all_clocks]

source $::env(WCC_FLOW_LIB)/wcc_flow.tcl
lassign [wcc::read_input_parasitics eco_skew] spef scenes
set setup_floor [expr {[info exists ::env(ECO_SKEW_SETUP_FLOOR)] ? $::env(ECO_SKEW_SETUP_FLOOR) : 5}]
set hold_floor [expr {[info exists ::env(ECO_SKEW_HOLD_FLOOR)] ? $::env(ECO_SKEW_HOLD_FLOOR) : 8}]
# Endpoints under ECO_SKEW_TARGET ps of setup are taken, so that sign-off's own extraction has some room
set target [expr {[info exists ::env(ECO_SKEW_TARGET)] ? $::env(ECO_SKEW_TARGET) : 3}]
set block [ord::get_db_block]
set slow [lindex $scenes 0]
foreach scene $scenes {
  if {[string match -nocase *slow* $scene]} { set slow $scene }
}

proc worst {scene delay} {
  set path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -endpoint_path_count 1]
  if {![llength $path]} { return "none" }
  return [format %.1f [get_property [lindex $path 0] slack]]
}
# The worst setup slack at the slow corner and the worst hold slack over every corner, in ps
proc worst_all {} {
  global scenes slow
  set hold 1e9
  foreach scene $scenes {
    set value [worst $scene min]
    if {$value ne "none"} { set hold [expr {min($hold, $value)}] }
  }
  return [list [worst $slow max] $hold]
}
proc report_state {label} {
  global scenes
  foreach scene $scenes {
    puts "eco_skew: $label $scene: setup WNS [worst $scene max] ps, hold WNS [worst $scene min] ps"
  }
}
proc sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
proc clock_input {inst} {
  return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
}
# The next slower twin of a clock cell, or an empty string
proc slower {inst} {
  if {![regexp {^(.*_ASAP7_75t_)([A-Z]+)$} [[$inst getMaster] getName] -> stem vt]} { return "" }
  set next [dict get {SL L L R R ""} $vt]
  if {$next eq ""} { return "" }
  set master [[ord::get_db] findMaster $stem$next]
  return [expr {$master eq "NULL" ? "" : $master}]
}
# The worst setup slack of the paths that a group of registers launches, and the worst hold slack of the paths
# that they capture, in ps
proc group_slacks {registers} {
  set setup 1e9
  set hold 1e9
  foreach inst $registers {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND CLOCK}} continue
      set pin [sta_pin $iterm]
      if {[$iterm isOutputSignal]} {
        set setup [expr {min($setup, [get_property $pin slack_max])}]
      } elseif {[$iterm isInputSignal]} {
        set hold [expr {min($hold, [get_property $pin slack_min])}]
      }
    }
  }
  return [list $setup $hold]
}

report_state "routed"
set swapped 0
set tried [dict create]
for {set round 0} {$round < 6} {incr round} {
  set ends {}
  foreach path [find_timing_paths -path_delay max -scenes $slow -group_path_count 200 -endpoint_path_count 1 \
      -slack_max $target] {
    lappend ends [get_property $path endpoint]
  }
  if {![llength $ends]} break
  set changed 0
  foreach pin $ends {
    set name [get_full_name $pin]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} continue
    set inst [$iterm getInst]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} continue
    # The leaf driver and the delay buffers in front of it, each clocking this leaf alone
    set leaf [wcc::driver_of $clock_pin]
    if {$leaf eq "NULL"} continue
    set registers {}
    foreach load [wcc::loads_of $leaf] {
      lappend registers [$load getInst]
    }
    set chain [list $leaf]
    set cell $leaf
    while {1} {
      set up [wcc::driver_of [clock_input $cell]]
      if {$up eq "NULL" || ![string match *_delay_* [$up getName]] || \
          [llength [wcc::loads_of $up]] != 1} break
      lappend chain $up
      set cell $up
    }
    foreach cell $chain {
      if {[dict exists $tried [$cell getName]]} continue
      set master [slower $cell]
      if {$master eq ""} {
        dict set tried [$cell getName] 1
        continue
      }
      set before [get_property $pin slack_max]
      set worst_before [worst_all]
      set old [$cell getMaster]
      $cell swapMaster $master
      set after [get_property $pin slack_max]
      lassign [group_slacks $registers] setup hold
      lassign [worst_all] worst_setup worst_hold
      # The swap may not lower the worst setup anywhere (a slower clock gate also asks a longer enable setup) nor
      # take the worst hold under the floor
      if {$after <= $before || $setup < $setup_floor || $hold < $hold_floor \
          || $worst_setup < [lindex $worst_before 0] - 0.01 \
          || $worst_hold < min([lindex $worst_before 1], $hold_floor)} {
        $cell swapMaster $old
        dict set tried [$cell getName] 1
        continue
      }
      puts [format "eco_skew: %s %s to %s, %s %.1f to %.1f ps, leaf launches with %.1f ps, captures with %.1f ps of hold" \
        [$cell getName] [$old getName] [$master getName] $name $before $after $setup $hold]
      incr swapped
      incr changed
      break
    }
  }
  if {!$changed} break
}
puts "eco_skew: $swapped clock cells made slower"
report_state "after the swaps"

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
orfs_write_sdc $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).sdc

# Only masters were swapped, so the parasitics read above still describe the written database: when it replaces
# its input, the parasitics file is dated with it, so that the next stage of this kind takes it
if {$::env(ECO_OUTPUT) eq $::env(ECO_INPUT)} {
  file mtime $spef [file mtime $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb]
}
