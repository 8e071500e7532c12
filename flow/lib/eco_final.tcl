# Last violations on a routed database: hold by threshold voltage, then clock slew, slew and capacitance by new
# cells set into free sites, with only the touched nets routed again
#
# ECO_INPUT names the routed, filled database in RESULTS_DIR (without .odb; its .sdc and its extracted .spef beside
# it, no older) and ECO_OUTPUT the database to write. The stage:
#   1. reads the parasitics that the stage before extracted, and reports the timing;
#   2. hold: each register that launches a path short of ECO_FINAL_HOLD ps of hold at any corner is swapped for its
#      twin of the next slower threshold voltage (SL to L to R), which shares its layout, so no wire changes; a swap
#      is kept only if every path through the register keeps ECO_FINAL_SETUP_FLOOR ps of setup at the slow corner.
#      An endpoint still short after the swaps gets BUFx2 (RVT) cells in front of its pin, one for each 10 ps
#      short, where its own setup slack can take them;
#   3. clock slew: a clock net whose register clock pin reads over ECO_FINAL_CLOCK_SLEW ps at the slow corner is
#      split, a copy of its driver taking the sinks beyond the median of the net's longer side (wcc::split_clock_net);
#   4. slew and capacitance: the driver of each net over its limit at any corner gets ECO_FINAL_BUFFER right beside
#      it, which takes over every sink of the net;
#   5. every new cell is set into the nearest free sites of the rows near the place that step 2, 3 or 4 chose, so no
#      other cell moves; the wires of the touched nets are taken off and those nets alone are routed again, globally
#      and in detail, around every other wire; the fill goes back;
#   6. the database is written, extracted, and the timing, slew and capacitance reported again.
# Top run 19 ended with hold -5.0 ps at FF on nine scan inputs, 5 slew and 3 capacitance pins at SS, and clock slew
# 62.2 ps at TT against 60 ps on the registers of one BUFx24 (64.0 ps at SS). A hold repair there that put in 92
# buffers and legalised them moved cells by 150.9 um in all, routed 594 nets again, and left 312 router markers
# (162 shorts, most against clock leaf nets that kept their spacing rule), which no iteration cleared.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT).odb $::env(ECO_INPUT).sdc
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
source $::env(WCC_FLOW_LIB)/wcc_flow.tcl
lassign [wcc::read_input_parasitics eco_final] spef scenes

# Read the level's constraints again where ECO_SDC names them, as the fix-up does (eco.tcl), for new slice views or
# port budgets on a finished layout
if {[env_var_exists_and_non_empty ECO_SDC]} {
  set ::clock_tree_built 1
  read_sdc $::env(ECO_SDC)
  set_propagated_clock [all_clocks]
  puts "eco_final: constraints read again from $::env(ECO_SDC)"
}
set block [ord::get_db_block]
set db [ord::get_db]

set hold_target [expr {[info exists ::env(ECO_FINAL_HOLD)] ? $::env(ECO_FINAL_HOLD) : 3}]
set setup_floor [expr {[info exists ::env(ECO_FINAL_SETUP_FLOOR)] ? $::env(ECO_FINAL_SETUP_FLOOR) : 10}]
set clock_limit [expr {[info exists ::env(ECO_FINAL_CLOCK_SLEW)] ? $::env(ECO_FINAL_CLOCK_SLEW) : 58}]
set buffer_master [expr {[info exists ::env(ECO_FINAL_BUFFER)] ? $::env(ECO_FINAL_BUFFER) : "BUFx4f_ASAP7_75t_L"}]
set hold_master BUFx2_ASAP7_75t_R
# ECO_FINAL_NEW_CELLS = 0 keeps to threshold-voltage swaps: what would need a new cell is reported and left
set new_cells_allowed [expr {![info exists ::env(ECO_FINAL_NEW_CELLS)] || $::env(ECO_FINAL_NEW_CELLS)}]
set slow [lindex $scenes 0]
foreach scene $scenes {
  if {[string match -nocase *slow* $scene]} { set slow $scene }
}

proc report_state {label} {
  global scenes
  foreach scene $scenes {
    puts "eco_final: $label $scene: setup WNS [wcc::worst_slack $scene max] ps,\
      hold WNS [wcc::worst_slack $scene min] ps"
  }
}
proc cell_of_pin {name} {
  regsub {/[^/]+$} $name {} cell
  return $cell
}
proc pin_slew {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}
report_state "routed"

# ECO_FINAL_ROUTE = all routes every signal net again in detail along its guides, as the fix-up does (eco.tcl),
# where the default routes the touched nets alone around the wires in place. The wires must go before the
# incremental global router opens (see eco.tcl).
set route_all [expr {[info exists ::env(ECO_FINAL_ROUTE)] && $::env(ECO_FINAL_ROUTE) eq "all"}]
if {$route_all} {
  set torn 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr torn
    }
  }
  puts "eco_final: wires of $torn signal nets torn up, every net routed again along its guides"
}

# Incremental global routing is opened before the netlist changes, and the fillers go, so that their sites are free
global_route -start_incremental
remove_fillers
set before_net [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before_net [$net getName] [wcc::net_pins $net]
  }
}

# 2. Hold by threshold voltage
proc slower_twin {master} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> stem vt]} { return "" }
  set twin ${stem}[dict get {SL L L R} $vt]
  if {![llength [get_lib_cells -quiet */$twin]]} { return "" }
  return $twin
}
# The worst setup slack at the slow corner of the paths through a cell's pins, in ps
proc cell_setup {cell} {
  global slow
  set worst 1e9
  foreach direction {input output} {
    set pins [get_pins -of_objects $cell -filter "direction == $direction"]
    set pins [lsearch -all -inline -not -regexp [lmap pin $pins {get_full_name $pin}] {/(CLK|clk)$}]
    if {![llength $pins]} { continue }
    set option [expr {$direction eq "input" ? "-to" : "-through"}]
    set path [find_timing_paths -path_delay max -scenes $slow $option [get_pins $pins] -group_path_count 1]
    if {[llength $path]} {
      set worst [expr {min($worst, [get_property [lindex $path 0] slack])}]
    }
  }
  return $worst
}
# Paths short of the hold target at any corner: {slack startpoint endpoint}, worst first
proc short_holds {} {
  global scenes hold_target
  set rows {}
  foreach scene $scenes {
    foreach path [find_timing_paths -path_delay min -scenes $scene -group_path_count 10000 -endpoint_path_count 1 \
        -slack_max [expr {$hold_target - 0.0005}]] {
      lappend rows [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
  return [lsort -real -index 0 $rows]
}
set swapped 0
set refused 0
set tried [dict create]
for {set pass 0} {$pass < 2} {incr pass} {
  set changed 0
  foreach row [short_holds] {
    lassign $row slack start end
    set name [cell_of_pin $start]
    if {$name eq $start || [dict exists $tried "$name $pass"]} { continue }
    dict set tried "$name $pass" 1
    set cell [get_cells -quiet $name]
    if {![llength $cell]} { continue }
    set master [get_property $cell ref_name]
    if {![regexp {^(DFF|SDF)} $master]} { continue }
    set twin [slower_twin $master]
    if {$twin eq ""} { continue }
    replace_cell $cell [lindex [get_lib_cells */$twin] 0]
    set setup [cell_setup $cell]
    if {$setup < $setup_floor} {
      replace_cell $cell [lindex [get_lib_cells */$master] 0]
      incr refused
      puts [format "eco_final: %s kept %s, setup %.1f ps as %s" $name $master $setup $twin]
      continue
    }
    incr swapped
    incr changed
    puts [format "eco_final: %s made %s for hold %.2f ps at %s, setup through it %.1f ps" $name $twin $slack $end \
      $setup]
  }
  if {!$changed} { break }
}
puts "eco_final: $swapped registers made a slower threshold voltage for hold, $refused refused"
report_state "after the hold swaps"

# 2b. Insertion delay: where a register's clock arrives later than ECO_FINAL_CLOCK_LATEST ps at the slow corner, the
# driver of its clock pin, and each cell in front of it that drives it alone, is swapped for its faster twin (R to L
# to SL), which shares its layout. A swap is kept only if the registers under that driver keep ECO_FINAL_SETUP_FLOOR
# ps of setup on the paths they capture and ECO_FINAL_HOLD ps of hold on the paths they launch, at every corner.
# Top run 19's latest register (a collector hop register) read 613.5 ps at SS against the specification's 600 ps.
proc faster_twin {master} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem vt]} { return "" }
  set twin ${stem}[dict get {R L L SL} $vt]
  if {![llength [get_lib_cells -quiet */$twin]]} { return "" }
  return $twin
}
# The worst setup slack at the registers' data inputs and the worst hold slack through their outputs, in ps
proc register_slacks {registers} {
  set setup 1e9
  set hold 1e9
  foreach inst $registers {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} { continue }
      set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {[$iterm isOutputSignal]} {
        set hold [expr {min($hold, [get_property $pin slack_min])}]
      } elseif {[$iterm isInputSignal]} {
        set setup [expr {min($setup, [get_property $pin slack_max])}]
      }
    }
  }
  return [list $setup $hold]
}
set faster_count 0
if {[info exists ::env(ECO_FINAL_CLOCK_LATEST)]} {
  set latest_limit $::env(ECO_FINAL_CLOCK_LATEST)
  set tried_clock [dict create]
  for {set round 0} {$round < 4} {incr round} {
    set leaves [dict create]
    foreach pin [all_registers -clock_pins] {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival <= $latest_limit} { continue }
      set leaf [wcc::driver_of [sta::sta_to_db_pin $pin]]
      if {$leaf ne "NULL"} { dict set leaves [$leaf getName] $leaf }
    }
    if {![dict size $leaves]} { break }
    set changed 0
    dict for {name leaf} $leaves {
      set registers [lmap load [wcc::loads_of $leaf] {$load getInst}]
      set chain [list $leaf]
      set cell $leaf
      while {1} {
        set input [$cell findITerm [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]]
        if {$input eq "NULL"} { break }
        set up [wcc::driver_of $input]
        if {$up eq "NULL" || [llength [wcc::loads_of $up]] != 1} { break }
        lappend chain $up
        set cell $up
      }
      foreach cell $chain {
        if {[dict exists $tried_clock "[$cell getName] $round"]} { continue }
        dict set tried_clock "[$cell getName] $round" 1
        set master [[$cell getMaster] getName]
        set twin [faster_twin $master]
        if {$twin eq ""} { continue }
        replace_cell [get_cells [$cell getName]] [lindex [get_lib_cells */$twin] 0]
        lassign [register_slacks $registers] setup hold
        if {$setup < $setup_floor || $hold < $hold_target} {
          replace_cell [get_cells [$cell getName]] [lindex [get_lib_cells */$master] 0]
          puts [format "eco_final: %s kept %s (setup %.1f ps, hold %.1f ps as %s)" [$cell getName] $master $setup \
            $hold $twin]
          continue
        }
        incr faster_count
        incr changed
        puts [format "eco_final: clock cell %s made %s, its registers' setup %.1f ps, hold %.1f ps" [$cell getName] \
          $twin $setup $hold]
      }
    }
    if {!$changed} { break }
  }
  set late 0
  set latest 0
  foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    set latest [expr {max($latest, $arrival)}]
    if {$arrival > $latest_limit} { incr late }
  }
  puts [format "eco_final: %d clock cells made faster; %d register clock pins later than %.0f ps, latest %.1f ps" \
    $faster_count $late $latest_limit $latest]
  report_state "after the clock swaps"
}

set new_cells {}
set new_count 0
# Put a new cell of master on the net of a driver pin (an ITerm or a BTerm) in front of the given sinks; return it
proc insert_buffer {driver_net sinks master prefix} {
  global block db new_cells new_count
  set name "${prefix}_$new_count"
  while {[$block findInst $name] ne "NULL" || [$block findNet "${name}_out"] ne "NULL"} {
    incr new_count
    set name "${prefix}_$new_count"
  }
  incr new_count
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  set net [odb::dbNet_create $block "${name}_out"]
  foreach sink $sinks {
    $sink disconnect
    $sink connect $net
  }
  [$inst findITerm A] connect $driver_net
  [$inst findITerm Y] connect $net
  lappend new_cells $inst
  return $inst
}
proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Endpoints still short of hold: hold buffers in front of the pin, enough at about 10 ps each at the fast corner to
# reach the target, where the pin's own setup slack at the slow corner keeps ECO_FINAL_SETUP_FLOOR ps with about 40 ps
# a buffer taken off. Top run 25's fix-up left -15.5 ps at FF on a scan input behind two hold buffers, whose capture
# clock arrives 70 ps after its launch behind a clock balance pad (setup slack 826 ps), so a launching register's
# slower twin could not cover it.
set hold_buffers 0
set buffered [dict create]
foreach row [short_holds] {
  lassign $row slack start end
  # The rows come worst first, one for each corner: an endpoint takes its buffers once, for its worst slack
  if {[dict exists $buffered $end]} { continue }
  dict set buffered $end 1
  set sink [sta::sta_to_db_pin [get_pins $end]]
  if {$sink eq "NULL" || $sink eq ""} { continue }
  set count [expr {max(1, int(ceil(($hold_target - $slack) / 10.0)))}]
  set setup [get_property [get_pins $end] slack_max]
  if {$setup < $setup_floor + 40.0 * $count} {
    puts [format "eco_final: %s (%.2f ps) left, setup %.1f ps at the pin cannot take %d hold buffers" $end $slack \
      $setup $count]
    continue
  }
  if {!$new_cells_allowed} {
    puts "eco_final: $end ($slack ps) left, no new cells"
    continue
  }
  for {set i 0} {$i < $count} {incr i} {
    set inst [insert_buffer [$sink getNet] [list $sink] $hold_master eco_final_hold]
    $inst setLocation {*}[iterm_centre $sink]
    incr hold_buffers
    puts [format "eco_final: %s (%.2f ps, setup %.1f ps) gets hold buffer %s" $end $slack $setup [$inst getName]]
  }
}
puts "eco_final: $hold_buffers hold buffers"

# Endpoints short of ECO_FINAL_UNBUFFER ps of setup at the slow corner (where it is set) lose hold buffers from
# their worst path, nearest the endpoint first, while the hold through each buffer keeps the hold target and one and
# a half times the buffer's own delay to spare at every corner, since the wire that it drove then loads its driver.
# With the slice's views derated, the top's scan inputs into slices 0 and 5 missed setup at SS by up to 0.5 ps after
# the threshold-voltage stage, behind chains of hold buffers.
set unbuffered {}
if {[info exists ::env(ECO_FINAL_UNBUFFER)] && $new_cells_allowed} {
  set unbuffer_target $::env(ECO_FINAL_UNBUFFER)
  set unbuffer_share 1.5
  proc buffer_delay {path cell} {
    set arrivals {}
    foreach point [get_property $path points] {
      set name [get_full_name [get_property $point pin]]
      if {$name eq "$cell/A" || $name eq "$cell/Y"} { dict set arrivals $name [get_property $point arrival] }
    }
    if {[dict size $arrivals] != 2} { return "" }
    return [expr {[dict get $arrivals $cell/Y] - [dict get $arrivals $cell/A]}]
  }
  # Read every short path's hold buffers before the next query, which frees the paths found before it
  set short {}
  foreach path [find_timing_paths -path_delay max -scenes $slow -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $unbuffer_target] {
    set points [get_property $path points]
    set buffers {}
    foreach point [lreverse $points] {
      if {![regexp {^(.*/)?(hold[0-9]+)/Y$} [get_full_name [get_property $point pin]] -> prefix base]} { continue }
      set cell "$prefix$base"
      if {![string match BUF* [get_property [get_cells $cell] ref_name]]} { continue }
      set gain [buffer_delay $path $cell]
      if {$gain ne ""} { lappend buffers [list $cell $gain] }
    }
    lappend short [list [get_full_name [get_property [lindex $points end] pin]] [get_property $path slack] $buffers]
  }
  puts "eco_final: [llength $short] endpoints under $unbuffer_target ps of setup at the slow corner"
  foreach row $short {
    lassign $row end slack buffers
    if {![llength $buffers]} {
      puts [format "eco_final: %s (setup %.2f ps) has no hold buffer on its worst path" $end $slack]
    }
    foreach pair $buffers {
      if {$slack >= $unbuffer_target} { break }
      lassign $pair cell gain
      if {$cell in $unbuffered} { continue }
      set spare 1
      set holds {}
      foreach scene $scenes {
        set hold_path [lindex [find_timing_paths -path_delay min -through [get_pins $cell/Y] -scenes $scene \
          -group_path_count 1 -endpoint_path_count 1] 0]
        if {$hold_path eq ""} { continue }
        set delay [buffer_delay $hold_path $cell]
        set hold [get_property $hold_path slack]
        lappend holds [format "%s %.1f ps less %.1f" $scene $hold $delay]
        if {$delay eq "" || $hold - $unbuffer_share * $delay < $hold_target} { set spare 0 }
      }
      if {!$spare} {
        puts [format "eco_final: %s (setup %.2f ps) keeps hold buffer %s (hold %s)" $end $slack $cell \
          [join $holds {, }]]
        continue
      }
      lappend unbuffered $cell
      puts [format "eco_final: %s (setup %.2f ps) loses hold buffer %s (%.1f ps at the slow corner)" $end $slack \
        $cell $gain]
      set slack [expr {$slack + $gain}]
    }
  }
  if {[llength $unbuffered]} {
    remove_buffers [get_cells $unbuffered]
  }
  puts "eco_final: [llength $unbuffered] hold buffers taken out for setup"
  report_state "after the hold buffers taken out"
}

# 3. Clock slew: split the nets whose register clock pins read over the limit at the slow corner
set clock_drivers [dict create]
foreach pin [all_registers -clock_pins] {
  set slew [pin_slew $pin]
  if {$slew <= $clock_limit} { continue }
  set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
  if {$driver eq ""} { continue }
  set name [cell_of_pin [get_full_name $driver]]
  if {![dict exists $clock_drivers $name] || [dict get $clock_drivers $name] < $slew} {
    dict set clock_drivers $name $slew
  }
}
dict for {name slew} $clock_drivers {
  if {!$new_cells_allowed} {
    puts [format "eco_final: clock net of %s at %.1f ps left, no new cells" $name $slew]
    continue
  }
  set inst [sta::sta_to_db_inst [get_cells $name]]
  set result [wcc::split_clock_net $inst]
  if {$result eq ""} {
    error "eco_final: clock net of $name at [format %.1f $slew] ps cannot be split"
  }
  lappend new_cells [$block findInst "[$inst getName]_split"]
  puts [format "eco_final: clock net of %s (%s) at %.1f ps, %s" $name [[$inst getMaster] getName] $slew $result]
}

# 4. Slew and capacitance: the driver of every net over a limit first takes its faster twin, kept if every pin of
# the net is then within its limits at every corner; otherwise the net gets a new buffer. A weak driver gets it
# beside itself, so that it drives a short stub; a buffer or a slice pin driving a long wire gets a repeater at the
# middle of the way to its sinks' centre. Top run 22's first pass left two pins 0.2 ps over the 320 ps slew limit,
# and 457.2 ps at the register of a slice's BIST done output, 172 um behind the buffer that the pass had put beside
# the slice pin (routed on M2 and M3, 8.4 kohm).
proc limit_violators {scene} {
  utl::teeStringBegin
  report_check_types -max_slew -max_capacitance -violators -scene $scene
  set text [utl::teeStringEnd]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^\s*$} $line] || [regexp {^(max slew|max capacitance|Pin\s|-+$)} [string trim $line]]} { continue }
    if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)} [string trim $line] -> pin]} {
      error "eco_final: unread line of the limit report: $line"
    }
    lappend pins $pin
  }
  return $pins
}
set drivers [dict create]
foreach scene $scenes {
  foreach name [limit_violators $scene] {
    set pin [get_pins $name]
    set net [get_nets -of_objects $pin]
    set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
    if {$driver eq ""} {
      error "eco_final: no driver on the net of $name"
    }
    dict set drivers [get_full_name $driver] [get_full_name $net]
  }
}
proc net_within_limits {net_name} {
  global scenes
  foreach scene $scenes {
    foreach name [limit_violators $scene] {
      if {[get_full_name [get_nets -of_objects [get_pins $name]]] eq $net_name} { return 0 }
    }
  }
  return 1
}
set electrical_swaps 0
dict for {driver net_name} $drivers {
  set iterm [sta::sta_to_db_pin [get_pins $driver]]
  set net [$iterm getNet]
  set driver_inst [$iterm getInst]
  set block_pin [[$driver_inst getMaster] isBlock]
  if {!$block_pin} {
    set master [[$driver_inst getMaster] getName]
    set twin [faster_twin $master]
    if {$twin ne ""} {
      replace_cell [get_cells [$driver_inst getName]] [lindex [get_lib_cells */$twin] 0]
      if {[net_within_limits $net_name]} {
        incr electrical_swaps
        puts "eco_final: $driver ($net_name) within its limits with $twin"
        continue
      }
      replace_cell [get_cells [$driver_inst getName]] [lindex [get_lib_cells */$master] 0]
    }
  }
  if {!$new_cells_allowed} {
    puts "eco_final: $driver ($net_name) left over a limit, no new cells"
    continue
  }
  set sinks {}
  foreach other [$net getITerms] {
    if {[$other isInputSignal]} { lappend sinks $other }
  }
  if {[llength [$net getBTerms]]} {
    error "eco_final: net $net_name of $driver reaches a port"
  }
  lassign [iterm_centre $iterm] x y
  if {$block_pin || [string match BUF* [[$driver_inst getMaster] getName]]} {
    set sx 0
    set sy 0
    foreach sink $sinks {
      lassign [iterm_centre $sink] px py
      set sx [expr {$sx + $px}]
      set sy [expr {$sy + $py}]
    }
    set x [expr {($x + $sx / [llength $sinks]) / 2}]
    set y [expr {($y + $sy / [llength $sinks]) / 2}]
  }
  set inst [insert_buffer $net $sinks $buffer_master eco_final_buf]
  $inst setLocation $x $y
  puts [format "eco_final: %s (%s, %d sinks) gets %s %s at (%.1f, %.1f) um" $driver $net_name [llength $sinks] \
    $buffer_master [$inst getName] [wcc::um $x] [wcc::um $y]]
}
puts "eco_final: $electrical_swaps drivers made faster for slew or capacitance"

# ECO_FINAL_DRY_RUN = 1 stops here: the changes above are reported, with the timing on the input's parasitics (new
# nets unannotated), and nothing is written
if {[info exists ::env(ECO_FINAL_DRY_RUN)] && $::env(ECO_FINAL_DRY_RUN)} {
  report_state "dry run, before placement and routing"
  puts "eco_final: dry run, [llength $new_cells] new cells, nothing written"
  exit
}

# 5. Set every new cell into the nearest free sites, searching the row segments within 6 um above and below its
# place and 30 um to either side. The occupied spans of those rows come from every placed instance and placement
# blockage that overlaps them.
set reach_y [wcc::dbu 6.0]
set reach_x [wcc::dbu 30.0]
set windows {}
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  lappend windows [list [expr {$x - $reach_x}] [expr {$y - $reach_y}] [expr {$x + $reach_x}] [expr {$y + $reach_y}]]
}
proc in_windows {x0 y0 x1 y1} {
  global windows
  foreach window $windows {
    lassign $window wx0 wy0 wx1 wy1
    if {$x0 < $wx1 && $x1 > $wx0 && $y0 < $wy1 && $y1 > $wy0} { return 1 }
  }
  return 0
}
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[in_windows [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    lappend rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set taken [dict create]
proc add_taken {x0 y0 x1 y1} {
  global rows taken
  foreach entry $rows {
    lassign $entry row rx0 ry0 rx1 ry1
    if {$ry0 < $y1 && $ry1 > $y0 && $rx0 < $x1 && $rx1 > $x0} {
      dict lappend taken $ry0 [list $x0 $x1]
    }
  }
}
set is_new [dict create]
foreach inst $new_cells { dict set is_new [$inst getName] 1 }
foreach inst [$block getInsts] {
  if {[dict exists $is_new [$inst getName]] || ![$inst isPlaced]} { continue }
  set box [$inst getBBox]
  if {[in_windows [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    add_taken [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  add_taken [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach inst $new_cells {
  lassign [$inst getLocation] want_x want_y
  set width [[$inst getMaster] getWidth]
  set best ""
  foreach entry $rows {
    lassign $entry row rx0 ry0 rx1 ry1
    if {abs($ry0 - $want_y) > $reach_y} { continue }
    set site [[$row getSite] getWidth]
    set spans [lsort -integer -index 0 [expr {[dict exists $taken $ry0] ? [dict get $taken $ry0] : {}}]]
    set cursor $rx0
    foreach span [concat $spans [list [list $rx1 $rx1]]] {
      lassign $span sx0 sx1
      set gap_end [expr {min($sx0, $rx1)}]
      if {$gap_end - $cursor >= $width} {
        # The gap runs from cursor to gap_end; take the site-aligned start nearest the wanted place
        set start [expr {max($cursor, min($want_x - $width / 2, $gap_end - $width))}]
        set start [expr {$rx0 + (($start - $rx0 + $site - 1) / $site) * $site}]
        if {$start + $width <= $gap_end} {
          set cost [expr {abs($start + $width / 2 - $want_x) + abs($ry0 - $want_y)}]
          if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $start $ry0 [$row getOrient]]
          }
        }
      }
      set cursor [expr {max($cursor, $sx1)}]
    }
  }
  if {$best eq ""} {
    error "eco_final: no free sites near [$inst getName]"
  }
  lassign $best cost x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  add_taken $x $y [expr {$x + $width}] [expr {$y + [[$inst getMaster] getHeight]}]
  puts [format "eco_final: %s (%s) set at (%.3f, %.3f) um, %.2f um from its place" [$inst getName] \
    [[$inst getMaster] getName] [wcc::um $x] [wcc::um $y] [wcc::um $cost]]
}
check_placement

# Take off the wires of every net whose pins changed, and route those nets alone again
set nets [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial] && (![dict exists $before_net [$net getName]] || \
      [dict get $before_net [$net getName]] ne [wcc::net_pins $net])} {
    dict set nets [$net getName] $net
  }
}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
  }
}
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco_final: [llength $new_cells] new cells, [dict size $nets] nets to route again"
# With no net to route (threshold-voltage swaps alone), the wires stand and the stage goes to the fill
if {$route_all || [dict size $nets] > 0} {
  global_route -end_incremental -verbose
  # ECO_FINAL_RIPUP_NEIGHBOURS = 1 also takes off the wires of every net whose global route shares a layer and a
  # routing cell with a touched net's, so that the router lays them out again together. Routing the touched nets
  # alone, the router laid top run 21's new nets along tracks that other nets' wires held and left 344 markers.
  if {!$route_all && [info exists ::env(ECO_FINAL_RIPUP_NEIGHBOURS)] && $::env(ECO_FINAL_RIPUP_NEIGHBOURS)} {
    set touched_boxes {}
    dict for {name net} $nets {
      foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend touched_boxes [list [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set neighbours 0
    foreach net [$block getNets] {
      if {[$net isSpecial] || [dict exists $nets [$net getName]] || [$net getWire] eq "NULL"} { continue }
      set shared 0
      foreach guide [$net getGuides] {
        set box [$guide getBox]
        set layer [[$guide getLayer] getName]
        foreach touched $touched_boxes {
          lassign $touched tlayer tx0 ty0 tx1 ty1
          if {$layer eq $tlayer && [$box xMin] < $tx1 && [$box xMax] > $tx0 && [$box yMin] < $ty1 && \
              [$box yMax] > $ty0} {
            set shared 1
            break
          }
        }
        if {$shared} { break }
      }
      if {$shared} {
        odb::dbWire_destroy [$net getWire]
        dict set nets [$net getName] $net
        incr neighbours
      }
    }
    puts "eco_final: wires of $neighbours neighbouring nets taken off as well"
  }
  # The wires in place keep their spacing; a clock net routed again here takes the default rule (see eco_move.tcl)
  puts "eco_final: non-default rule taken off [wcc::drop_ndrs] nets"
  set keepouts [wcc::pin_cut_keepouts 0.030 {ICG* NAND3x2* NOR3x2* FAx1* XOR2x1* XNOR2x1*}]
  set drc_report $::env(REPORTS_DIR)/5_route_final_drc.rpt
  set route_args [list -output_drc $drc_report -verbose 1]
  if {$route_all} {
    lappend route_args -drc_report_iter_step 5
  }
  set retries [wcc::detailed_route_retry $route_args 8]
  wcc::drop_pin_cut_keepouts $keepouts
  puts "eco_final: detailed routing done after $retries nets taken off for DRT-1231"
  set markers 0
  if {[file exists $drc_report]} {
    set channel [open $drc_report]
    set markers [regexp -all {violation type:} [read $channel]]
    close $channel
  }
  if {$markers} {
    error "eco_final: $markers router markers left ($drc_report)"
  }
  set unrouted 0
  foreach net [expr {$route_all ? [$block getNets] : [dict values $nets]}] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getTermCount] > 1} { incr unrouted }
  }
  if {$unrouted} {
    error "eco_final: $unrouted nets have no wire after routing"
  }
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# 6. Write, extract and report what the stage reached
wcc::write_and_extract $scenes
report_state "after the stage"
set over 0
foreach pin [all_registers -clock_pins] {
  if {[pin_slew $pin] > $clock_limit} { incr over }
}
puts "eco_final: $over register clock pins over $clock_limit ps at the slow corner"
foreach scene $scenes {
  puts "eco_final: $scene: [llength [limit_violators $scene]] pins over a slew or capacitance limit"
}
