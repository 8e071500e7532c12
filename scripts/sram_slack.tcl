# SRAM pin setup slack of the slice

set check_name sram-slack
set flat_library_only 1
source [file join [file dirname [file normalize [info script]]] flat_timing.tcl]

set out_dir [setting SRAM_OUT build/checks/sram_slack]
set design [setting SRAM_SLICE_DESIGN]
set spef [setting SRAM_SLICE_SPEF]
set trial [setting SRAM_TRIAL 0]
set sdc_dir [setting SRAM_SDC_DIR constraints/wcc_slice]
set platform_dir [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7

# One session: time a mode at the slow corner
if {[setting FLAT_MODE] ne ""} {
  set mode $::env(FLAT_MODE)
  set start [clock seconds]
  foreach file [corner_liberty slow] {
    read_liberty $file
  }

  # Read a database, or link a netlist against the cell and SRAM abstracts
  if {[file extension $design] eq ".odb"} {
    read_db $design
  } else {
    foreach file {asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef
                  asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef} {
      read_lef $platform_dir/lef/$file
    }
    read_verilog $design
    link_design wcc_slice
  }
  puts "$check_name: $mode, [llength [get_cells *]] instances read from $design"

  # Annotate extracted parasitics, or estimate them from placement in a trial
  if {$trial} {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
    puts "$check_name: $mode, trial, parasitics estimated from placement"
  } else {
    read_spef $spef
    set missing [unannotated_drivers]
    if {[llength $missing]} {
      fail_now "[llength $missing] driven nets have no parasitics, such as [lrange $missing 0 4]"
    }
    puts "$check_name: $mode, every driven net annotated from $spef"
  }

  # Find out whether the clock tree is built
  set clock_net [get_nets -quiet clk]
  if {$clock_net eq ""} {
    fail_now "no clk net"
  }
  set register_clocks [dict create]
  foreach pin [all_registers -clock_pins] {
    dict set register_clocks [get_full_name $pin] 1
  }
  set tree_built 1
  foreach pin [get_pins -quiet -of_objects $clock_net] {
    if {[dict exists $register_clocks [get_full_name $pin]]} {
      set tree_built 0
      break
    }
  }

  # Keep the clock ideal on a database placed without a tree, where the port still drives every register.
  # A propagated clock there would count one unbuffered net to all of them.
  if {$tree_built} {
    set ::clock_tree_built 1
  } elseif {!$trial} {
    fail_now "the clock port drives registers directly, so $design has no clock tree"
  }
  read_sdc $sdc_dir/$mode.sdc
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  } else {
    puts "$check_name: $mode, trial, no clock tree yet: the clock is ideal"
  }

  # Measure both sides of every SRAM
  if {[catch {sram_setup_slack $out_dir/paths_$mode.rpt} figures]} {
    fail_now $figures
  }
  dict set figures clock [expr {$tree_built ? "propagated" : "ideal"}]
  set file [open $out_dir/result_slow_$mode.txt w]
  puts $file $figures
  close $file
  puts "$check_name: $mode, [dict get $figures srams] SRAMs timed in [expr {[clock seconds] - $start}] s"
  exit 0
}

# Check the inputs before any session starts
set modes [setting SRAM_MODES "func mbist scan_shift scan_capture"]
require_file $design "slice database (SRAM_SLICE_DESIGN)"
if {$trial} {
  if {[file extension $design] ne ".odb"} {
    fail_now "a trial estimates parasitics from placement, so it needs a database, not $design"
  }
  puts "$check_name: trial, parasitics are estimated from placement, so this run fails whatever its figures"
} else {
  require_file $spef "slice SPEF (SRAM_SLICE_SPEF)"
}
foreach file [corner_liberty slow] {
  require_file $file "Liberty view"
}
foreach mode $modes {
  require_file $sdc_dir/$mode.sdc "constraints of mode $mode"
}

# Time every mode in an OpenROAD session of its own
file delete -force $out_dir
file mkdir $out_dir
set sessions [lmap mode $modes {list slow $mode}]
set start [clock seconds]
set outcome [run_sessions [file normalize [info script]] $sessions $out_dir openroad]
puts "$check_name: [llength $modes] modes timed in [expr {[clock seconds] - $start}] s"

# Collect the figures of each mode
set results [dict create]
foreach mode $modes {
  set result_file $out_dir/result_slow_$mode.txt
  if {[lindex [dict get $outcome [list slow $mode]] 0] || ![file readable $result_file]} {
    dict set results $mode [dict create error [session_verdict $out_dir/session_slow_$mode.log]]
    continue
  }
  set file [open $result_file]
  dict set results $mode [read $file]
  close $file
}

# Say how a trial was timed
if {$trial} {
  set clocks [lsort -unique [lmap {mode figures} $results {
    expr {[dict exists $figures clock] ? [dict get $figures clock] : "unknown"}
  }]]
  puts "$check_name: trial on $design, parasitics estimated from placement, clock [join $clocks { or }]"
}
exit [sram_verdict slice $results $trial $out_dir/sram_slack.txt]
