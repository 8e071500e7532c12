# Flat timing across the top and its slices

if {![info exists check_name]} {
  set check_name flat_timing
}

proc fail_now {message} {
  puts "$::check_name: FAIL: $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc require_file {path what} {
  if {$path eq ""} {
    fail_now "no $what given"
  }
  if {![file readable $path]} {
    fail_now "no $what at $path"
  }
}

proc in_slice {name slices} {
  return [expr {[lindex [split $name /] 0] in $slices}]
}

proc in_ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

# Cell views of one corner
proc corner_liberty {corner} {
  set lib_dir [setting FLAT_LIB_DIR /opt/orfs/flow/platforms/asap7/lib/NLDM]
  if {![dict exists {slow SS fast FF} $corner]} {
    fail_now "corner $corner is neither slow nor fast"
  }
  set process [dict get {slow SS fast FF} $corner]
  set files {}
  foreach vt {L R SL} {
    foreach group [list AO_${vt}VT_${process}_nldm_211120.lib.gz INVBUF_${vt}VT_${process}_nldm_220122.lib.gz \
                     OA_${vt}VT_${process}_nldm_211120.lib.gz SEQ_${vt}VT_${process}_nldm_220123.lib \
                     SIMPLE_${vt}VT_${process}_nldm_211120.lib.gz] {
      lappend files $lib_dir/asap7sc7p5t_$group
    }
  }
  # The SRAM has a typical view only, so it stands in both corners
  lappend files $lib_dir/fakeram_256x128.lib
  return $files
}

proc check_inputs {corner} {
  foreach file [corner_liberty $corner] {
    require_file $file "Liberty view"
  }
  require_file [setting FLAT_TOP_NETLIST] "top netlist (FLAT_TOP_NETLIST)"
  require_file [setting FLAT_SLICE_NETLIST] "slice netlist (FLAT_SLICE_NETLIST)"
  if {![setting FLAT_TRIAL 0]} {
    require_file [setting FLAT_TOP_SPEF] "top SPEF (FLAT_TOP_SPEF)"
    require_file [setting FLAT_SLICE_SPEF] "slice SPEF (FLAT_SLICE_SPEF)"
  }
}

# Drivers that reach a load but have no parasitics
proc unannotated_drivers {} {
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $text -> total]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    fail_now "report_parasitic_annotation gave no driver counts"
  }
  set missing {}
  set section ""
  foreach line [split $text \n] {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> partly]} {
      set section [expr {$partly eq "" ? "none" : "partial"}]
      continue
    }
    # Skip a driver whose net reaches nothing, such as a tree's dummy load or an unused tie cell
    if {[regexp {^ (\S.*)$} $line -> name]} {
      set pin [sta::find_pin $name]
      if {$pin eq "NULL" || $pin eq ""} {
        fail_now "report_parasitic_annotation names $name, which is not in the netlist"
      }
      set net [$pin net]
      if {$section eq "none" && ($net eq "NULL" || [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]
                                 + [llength [get_ports -quiet -of_objects $net -filter "direction==output"]] == 0)} {
        continue
      }
      lappend missing "$name ($section)"
    }
  }
  return $missing
}

# Load both netlists, link the top and read the parasitics of each level
proc load_flat_design {corner} {
  set start [clock seconds]
  foreach file [corner_liberty $corner] {
    read_liberty $file
  }
  read_verilog [setting FLAT_SLICE_NETLIST]
  read_verilog [setting FLAT_TOP_NETLIST]
  link_design wcc_top

  # Accept a missing view only for physical cells
  set missing [dict create]
  foreach cell [get_cells -hierarchical *] {
    if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] eq "NULL"} {
      dict incr missing [get_property $cell ref_name]
    }
  }
  dict for {cell count} $missing {
    if {![regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
      fail_now "$count instances of $cell have no Liberty view"
    }
  }

  set slices {}
  foreach cell [get_cells -filter "ref_name==wcc_slice" *] {
    lappend slices [get_full_name $cell]
  }
  if {![llength $slices]} {
    fail_now "wcc_top holds no wcc_slice instance"
  }
  puts "$::check_name: $corner, [llength [get_cells -hierarchical *]] instances, [llength $slices] slices,\
        linked in [expr {[clock seconds] - $start}] s"

  # Read the top once and the slice once for each copy
  set top_spef [setting FLAT_TOP_SPEF]
  set slice_spef [setting FLAT_SLICE_SPEF]
  set trial [setting FLAT_TRIAL 0]
  if {$trial && ($top_spef eq "" || ![file readable $top_spef])} {
    puts "$::check_name: trial, wires are not extracted: delays count pin loads alone"
    return $slices
  }
  read_spef $top_spef
  foreach slice $slices {
    read_spef -path $slice $slice_spef
  }
  if {$trial} {
    puts "$::check_name: trial, wires are not extracted: parasitics are estimates from $top_spef and $slice_spef"
  }

  # Refuse a driven net without parasitics, except in a trial
  set missing [unannotated_drivers]
  set such [lrange $missing 0 4]
  if {[llength $missing] && $trial} {
    puts "$::check_name: trial, [llength $missing] driven nets have no parasitics, such as $such"
  } elseif {[llength $missing]} {
    fail_now "[llength $missing] driven nets have no parasitics, such as $such"
  } else {
    puts "$::check_name: $corner, every driven net annotated from $top_spef and [llength $slices] copies of\
          $slice_spef, in [expr {[clock seconds] - $start}] s"
  }
  return $slices
}

# Constraints of one mode, with the tree propagated
proc read_mode_constraints {mode} {
  set sdc [file join [setting FLAT_SDC_DIR constraints/wcc_top] $mode.sdc]
  require_file $sdc "constraints of mode $mode"
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]

  # Derate the SRAM as the slice's own constraints do, since the top's constraints name no SRAM
  set sram [get_lib_cells -quiet */fakeram_256x128]
  if {[llength $sram]} {
    set_timing_derate -early 0.90 -cell_delay $sram
    set_timing_derate -late 1.10 -cell_delay $sram
    set_timing_derate -early 1.10 -cell_check $sram
    set_timing_derate -late 1.10 -cell_check $sram
  }

  # Hold the scan enable at the scan flops rather than at its port in shift mode. With SE held at 1, the timer
  # takes the ICG's conditional CLK to GCLK arc, which has a fall delay only, and every register behind a clock
  # gate loses its rising edge. The port reaches nothing but ICG and scan flop SE pins, and it is static while
  # the chains shift, so its paths to the clock gates are false.
  if {$mode eq "scan_shift"} {
    unset_case_analysis [get_ports tst_scan_en]
    set flop_enables {}
    foreach pin [get_pins -quiet -hierarchical */SE] {
      if {[string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend flop_enables $pin
      }
    }
    set_case_analysis 1 $flop_enables
    set_false_path -from [get_ports tst_scan_en]
    puts "$::check_name: scan_shift, tst_scan_en held at [llength $flop_enables] scan flop SE pins"
  }

  # Refuse registers that the clock does not reach
  with_output_to_variable text { check_setup -verbose -no_clock }
  if {[regexp {There (?:are|is) (\d+) unclocked register} $text -> count] && $count > 0} {
    fail_now "$mode: $count register clock pins see no clock"
  }
}

# Start the next session in the background, with its output in a log of its own
proc start_session {script out_dir tool} {
  lassign [lindex $::pending 0] corner mode
  set ::pending [lrange $::pending 1 end]
  set ::env(FLAT_CORNER) $corner
  set ::env(FLAT_MODE) $mode
  set program [auto_execok $tool]
  if {$program eq ""} {
    fail_now "no $tool on the path"
  }
  set log [open $out_dir/session_${corner}_$mode.log w]
  set pipe [open "|[list {*}$program -no_init -no_splash -exit -threads [setting FLAT_THREADS 1] $script] 2>@1" r]
  fconfigure $pipe -blocking 0
  fileevent $pipe readable [list session_output $pipe $log "$corner $mode" [clock seconds]]
  incr ::running
  puts "$::check_name: $corner $mode started"
}

proc session_output {pipe log session start} {
  puts -nonewline $log [read $pipe]
  if {![eof $pipe]} {
    return
  }
  fconfigure $pipe -blocking 1
  set status [catch {close $pipe}]
  close $log
  dict set ::outcome $session [list $status [expr {[clock seconds] - $start}]]
  incr ::running -1
}

# Run each corner and mode in a session of its own, FLAT_JOBS at a time
proc run_sessions {script sessions out_dir {tool sta}} {
  set ::pending $sessions
  set ::running 0
  set ::outcome [dict create]
  set jobs [setting FLAT_JOBS 2]
  file mkdir $out_dir
  while {[llength $::pending] || $::running} {
    while {[llength $::pending] && $::running < $jobs} {
      start_session $script $out_dir $tool
    }
    vwait ::running
  }
  return $::outcome
}

# The last line that a session printed about its verdict
proc session_verdict {log} {
  set verdict ""
  if {[file readable $log]} {
    set file [open $log]
    foreach line [split [read $file] \n] {
      if {[string match "$::check_name: FAIL*" $line] || [string match "Error*" $line]} {
        set verdict $line
      }
    }
    close $file
  }
  if {$verdict eq ""} {
    return "ended without a result"
  }
  return [string map [list "$::check_name: FAIL: " ""] $verdict]
}

# Worst setup paths through the SRAM pins, one for each endpoint: into the data, address and enable pins, and
# out of the read data pins
proc sram_setup_slack {report} {
  set srams [get_cells -quiet -hierarchical -filter "ref_name==fakeram_256x128" *]
  if {![llength $srams]} {
    error "no fakeram_256x128 instance"
  }
  set inputs {}
  set outputs [dict create]
  set unclocked 0
  foreach sram $srams {
    foreach pin [get_pins -of_objects $sram] {
      if {[get_property $pin direction] eq "output"} {
        dict set outputs [get_full_name $pin] $pin
      } elseif {[get_property $pin lib_pin_name] ne "clk"} {
        lappend inputs $pin
      } elseif {![llength [get_property $pin clocks]]} {
        incr unclocked
      }
    }
  }
  if {$unclocked} {
    error "$unclocked of [llength $srams] SRAM clock pins see no clock"
  }
  set figures [dict create srams [llength $srams]]
  close [open $report w]

  # Paths into the SRAMs
  set ends [find_timing_paths -path_delay max -to $inputs -group_path_count [llength $inputs] \
              -endpoint_path_count 1 -sort_by_slack]
  set side [dict create paths [llength $ends] pins [llength $ends] of [llength $inputs]]
  if {[llength $ends]} {
    set end [lindex $ends 0]
    dict set side slack [in_ps [$end slack]]
    dict set side pin [get_full_name [$end pin]]
    dict set side other [get_full_name [[[$end path] start_path] pin]]
    report_checks -path_delay max -to $inputs -format full_clock_expanded -fields {capacitance slew fanout} \
      -digits 1 >> $report
  }
  dict set figures inputs $side

  # Paths out of the SRAMs, named by the read data pin that each one passes
  set limit 1000000
  set ends [find_timing_paths -path_delay max -through [dict values $outputs] -group_path_count $limit \
              -endpoint_path_count 1 -sort_by_slack]
  if {[llength $ends] >= $limit} {
    error "more than $limit paths out of the SRAMs"
  }
  set passed [dict create]
  set worst_pin ""
  foreach end $ends {
    set through ""
    foreach pin [[$end path] pins] {
      if {[dict exists $outputs [get_full_name $pin]]} {
        set through [get_full_name $pin]
      }
    }
    if {$through eq ""} {
      error "a path to [get_full_name [$end pin]] passes no SRAM read data pin"
    }
    dict set passed $through 1
    if {$worst_pin eq ""} {
      set worst_pin $through
    }
  }
  set side [dict create paths [llength $ends] pins [dict size $passed] of [dict size $outputs]]
  if {[llength $ends]} {
    set end [lindex $ends 0]
    dict set side slack [in_ps [$end slack]]
    dict set side pin $worst_pin
    dict set side other [get_full_name [$end pin]]
    report_checks -path_delay max -through [dict values $outputs] -format full_clock_expanded \
      -fields {capacitance slew fanout} -digits 1 >> $report
  }
  dict set figures outputs $side
  return $figures
}

# Print the SRAM figures of each mode and judge them against the 40 ps that the abstract SRAM model needs
proc sram_verdict {level results trial table_file} {
  set margin 40.0
  set failures {}
  set worst {}
  set lines [list "SRAM pin setup slack, $level, slow corner" \
               [format "  %-13s %-8s %7s %11s %9s  %s" mode side paths pins "slack ps" "worst path"]]
  dict for {mode figures} $results {
    if {[dict exists $figures error]} {
      lappend failures "$mode: [dict get $figures error]"
      lappend lines [format "  %-13s %s" $mode "no figures: [dict get $figures error]"]
      continue
    }
    foreach side {inputs outputs} {
      set figure [dict get $figures $side]
      set pins "[dict get $figure pins]/[dict get $figure of]"
      if {![dict get $figure paths]} {
        lappend lines [format "  %-13s %-8s %7d %11s %9s  %s" $mode $side 0 $pins - "none timed"]
        # Functional mode must time both sides, since every SRAM is read and written there
        if {$mode eq "func"} {
          lappend failures "func: no setup path through the SRAM $side"
        }
        continue
      }
      set slack [dict get $figure slack]
      if {$side eq "inputs"} {
        set path "[dict get $figure other] -> [dict get $figure pin]"
      } else {
        set path "[dict get $figure pin] -> [dict get $figure other]"
      }
      lappend lines [format "  %-13s %-8s %7d %11s %9.1f  %s" $mode $side [dict get $figure paths] $pins $slack $path]
      if {![llength $worst] || $slack < [lindex $worst 0]} {
        set worst [list $slack "$mode $side"]
      }
      if {$slack < $margin} {
        lappend failures "$mode $side: $slack ps at [dict get $figure pin], under the specification's $margin ps"
      }
    }
  }
  if {![dict size $results]} {
    lappend failures "no mode timed"
  }
  set file [open $table_file w]
  if {$trial} {
    puts $file "Trial without extracted parasitics: these figures can't pass\n"
  }
  puts $file [join $lines \n]
  close $file
  puts [join $lines \n]
  puts "sram-slack: table in $table_file"

  # Fail a trial after its figures are printed
  if {$trial} {
    foreach failure $failures {
      puts "sram-slack: also $failure"
    }
    puts "sram-slack: FAIL: $level: trial without extracted parasitics"
    return 1
  }
  if {[llength $failures]} {
    foreach failure [lrange $failures 1 end] {
      puts "sram-slack: also $failure"
    }
    puts "sram-slack: FAIL: $level [lindex $failures 0]"
    return 1
  }
  puts "sram-slack: PASS, $level, worst [lindex $worst 0] ps ([lindex $worst 1]) at the slow corner, against the\
        specification's $margin ps"
  return 0
}

if {[info exists flat_library_only]} {
  return
}

set out_dir [setting FLAT_OUT build/checks/flat_timing]
set path_count [setting FLAT_PATHS 10]

# One session: time a corner and mode, and write its result
if {[setting FLAT_CORNER] ne ""} {
  set corner $::env(FLAT_CORNER)
  set mode $::env(FLAT_MODE)
  file mkdir $out_dir
  set slices [load_flat_design $corner]
  set start [clock seconds]
  read_mode_constraints $mode
  puts "$check_name: $corner $mode, constraints read in [expr {[clock seconds] - $start}] s"

  set result [dict create]
  foreach {check delay} {setup max hold min} {
    dict set result ${check}_wns [in_ps [sta::worst_slack_cmd $delay]]
    dict set result ${check}_tns [in_ps [sta::total_negative_slack_cmd $delay]]
  }
  with_output_to_variable text { check_setup -unconstrained_endpoints }
  set unconstrained 0
  regexp {There (?:are|is) (\d+) unconstrained endpoint} $text -> unconstrained
  dict set result unconstrained $unconstrained
  puts "$check_name: $corner $mode, setup WNS [dict get $result setup_wns] ps, hold WNS [dict get $result hold_wns] ps"

  # Write the worst paths of each check, wherever they lie
  set worst_report $out_dir/worst_${corner}_$mode.rpt
  close [open $worst_report w]
  foreach delay {max min} {
    report_checks -path_delay $delay -group_path_count 3 -endpoint_path_count 1 -format full_clock_expanded \
      -fields {capacitance slew fanout} -digits 1 >> $worst_report
  }

  # Start and end points on each side of the slice boundary
  set slice_inputs {}
  set slice_outputs {}
  foreach slice $slices {
    foreach pin [get_pins -of_objects [get_cells $slice] -filter "direction==input"] {
      if {![string match */clk [get_full_name $pin]]} {
        lappend slice_inputs $pin
      }
    }
    lappend slice_outputs {*}[get_pins -of_objects [get_cells $slice] -filter "direction==output"]
  }
  set top_starts [all_inputs -no_clocks]
  foreach pin [all_registers -clock_pins] {
    if {![in_slice [get_full_name $pin] $slices]} {
      lappend top_starts $pin
    }
  }
  set top_ends [all_outputs]
  foreach pin [all_registers -data_pins] {
    if {![in_slice [get_full_name $pin] $slices]} {
      lappend top_ends $pin
    }
  }
  foreach pin [get_pins -quiet -hierarchical */ENA] {
    if {![in_slice [get_full_name $pin] $slices]} {
      lappend top_ends $pin
    }
  }

  # Worst paths across the boundary, each direction and check
  set rows {}
  set report $out_dir/paths_${corner}_$mode.rpt
  close [open $report w]
  foreach {direction filter} [list top_to_slice [list -from $top_starts -through $slice_inputs] \
                                slice_to_top [list -through $slice_outputs -to $top_ends]] {
    foreach {check delay} {setup max hold min} {
      set ends [find_timing_paths -path_delay $delay {*}$filter -group_path_count $path_count \
                  -endpoint_path_count 1 -sort_by_slack]
      if {![llength $ends]} {
        fail_now "$corner $mode: no $check path from $direction"
      }
      dict set result ${direction}_$check [in_ps [[lindex $ends 0] slack]]
      foreach end $ends {
        lappend rows [format "%-12s %-5s %9s  %s -> %s" $direction $check [in_ps [$end slack]] \
                        [get_full_name [[[$end path] start_path] pin]] [get_full_name [$end pin]]]
      }
      report_checks -path_delay $delay {*}$filter -group_path_count 1 -format full_clock_expanded \
        -fields {capacitance slew fanout} -digits 1 >> $report
    }
  }
  dict set result paths $rows

  # Time the SRAM pins at the slow corner only
  if {$corner eq "slow"} {
    if {[catch {sram_setup_slack $out_dir/sram_paths_$mode.rpt} figures]} {
      set figures [dict create error $figures]
    }
    dict set result sram $figures
    puts "$check_name: $corner $mode, SRAM pins timed"
  }
  set file [open $out_dir/result_${corner}_$mode.txt w]
  puts $file $result
  close $file
  puts "$check_name: $corner $mode, done in [expr {[clock seconds] - $start}] s after loading"
  exit 0
}

# Every corner and mode, each in a session of its own
set corners [setting FLAT_CORNERS "slow fast"]
set modes [setting FLAT_MODES "func mbist scan_shift scan_capture"]
foreach corner $corners {
  check_inputs $corner
}
foreach mode $modes {
  require_file [file join [setting FLAT_SDC_DIR constraints/wcc_top] $mode.sdc] "constraints of mode $mode"
}
if {[setting FLAT_TRIAL 0]} {
  puts "$check_name: trial, wires are not extracted, so this run fails whatever its figures"
}
file delete -force $out_dir
file mkdir $out_dir
set sessions {}
foreach corner $corners {
  foreach mode $modes {
    lappend sessions [list $corner $mode]
  }
}
set start [clock seconds]
set outcome [run_sessions [file normalize [info script]] $sessions $out_dir]

# Collect the results into one table
set failures {}
set table [list [format "%-6s %-13s %9s %10s %9s %10s %12s %12s %12s %12s %13s" corner mode setup_wns setup_tns \
                   hold_wns hold_tns top_to_slice slice_to_top top_to_slice slice_to_top unconstrained] \
             [format "%-6s %-13s %9s %10s %9s %10s %12s %12s %12s %12s %13s" "" "" ps ps ps ps "setup ps" "setup ps" \
                "hold ps" "hold ps" endpoints]]
set paths {}
set worst [dict create setup {} hold {}]
set sram_results [dict create]
foreach session $sessions {
  lassign $session corner mode
  lassign [dict get $outcome $session] status seconds
  set result_file $out_dir/result_${corner}_$mode.txt
  if {$status || ![file readable $result_file]} {
    lappend failures "$corner $mode: [session_verdict $out_dir/session_${corner}_$mode.log]"
    lappend table [format "%-6s %-13s %s" $corner $mode "no result, see session_${corner}_$mode.log"]
    if {$corner eq "slow"} {
      dict set sram_results $mode [dict create error "no result, see session_${corner}_$mode.log"]
    }
    continue
  }
  set file [open $result_file]
  set result [read $file]
  close $file
  if {$corner eq "slow"} {
    if {[dict exists $result sram]} {
      dict set sram_results $mode [dict get $result sram]
    } else {
      dict set sram_results $mode [dict create error "no SRAM figures in $result_file"]
    }
  }
  set keys {setup_wns setup_tns hold_wns hold_tns top_to_slice_setup slice_to_top_setup top_to_slice_hold
            slice_to_top_hold unconstrained}
  set figures {}
  foreach key $keys {
    if {![dict exists $result $key] || ![string is double -strict [dict get $result $key]]} {
      lappend failures "$corner $mode: no figure for $key in $result_file"
      lappend figures -
    } else {
      lappend figures [dict get $result $key]
    }
  }
  lappend table [format "%-6s %-13s %9s %10s %9s %10s %12s %12s %12s %12s %13s" $corner $mode {*}$figures]
  foreach check {setup hold} {
    if {![dict exists $result ${check}_wns]} {
      continue
    }
    set wns [dict get $result ${check}_wns]
    if {[dict get $worst $check] eq "" || $wns < [lindex [dict get $worst $check] 0]} {
      dict set worst $check [list $wns "$corner $mode"]
    }
    if {$wns < 0} {
      lappend failures "$corner $mode: $check WNS $wns ps, TNS [dict get $result ${check}_tns] ps"
    }
  }
  lappend paths "$corner $mode" {*}[lmap row [dict get $result paths] {string cat "  " $row}]
  puts "$check_name: $corner $mode finished in $seconds s"
}
set file [open $out_dir/flat_timing.txt w]
if {[setting FLAT_TRIAL 0]} {
  puts $file "Trial without extracted parasitics: these figures can't pass\n"
}
puts $file [join $table \n]
puts $file "\nWorst paths across the slice boundary (slack in ps, startpoint -> endpoint)"
puts $file [join $paths \n]
close $file
puts [join $table \n]
puts "$check_name: table in $out_dir/flat_timing.txt, [expr {[clock seconds] - $start}] s in all"

# Judge a trial after its figures are printed, so that it can never pass
set status 0
if {[setting FLAT_TRIAL 0]} {
  foreach failure $failures {
    puts "$check_name: also $failure"
  }
  puts "$check_name: FAIL: trial without extracted parasitics"
  set status 1
} elseif {[llength $failures]} {
  foreach failure [lrange $failures 1 end] {
    puts "$check_name: also $failure"
  }
  puts "$check_name: FAIL: [lindex $failures 0]"
  set status 1
} else {
  lassign [dict get $worst setup] setup_wns setup_where
  lassign [dict get $worst hold] hold_wns hold_where
  puts "$check_name: PASS, [join $corners {, }] in [join $modes {, }], worst setup $setup_wns ps ($setup_where),\
        worst hold $hold_wns ps ($hold_where)"
}

# Judge the SRAM pins of every slice copy on their own line
if {"slow" ni $corners} {
  puts "sram-slack: FAIL: flat: the slow corner was not timed"
  set status 1
} elseif {[sram_verdict flat $sram_results [setting FLAT_TRIAL 0] $out_dir/sram_slack.txt]} {
  set status 1
}
exit $status
