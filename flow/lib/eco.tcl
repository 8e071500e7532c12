# Timing ECO on a routed database, run by the flow's 'make run' so that the flow's libraries and settings apply
#
# ECO_INPUT names the routed, filled database in RESULTS_DIR (without .odb; its .sdc beside it) and ECO_OUTPUT the
# database to write. The round:
#   1. extract parasitics and read them for both corners, and report the routed timing;
#   2. take the fillers out, open incremental global routing, and repair slew and capacitance, setup and then hold
#      with the extracted parasitics, where the nets that repair touches are estimated from their global routes;
#   3. put hold buffers in front of the inputs that hold repair left short (RSZ-0064), one delay chain a pin;
#   4. legalise, count the nets whose pins were added, moved or resized, close incremental global routing, which
#      routes those nets again, route every signal net along the guides, fill and connect the supplies;
#   5. extract again and report the timing that the round reached.
# ECO_HOLD_MARGIN is the hold margin in ps (default: HOLD_SLACK_MARGIN), ECO_HOLD_PASSES bounds hold repair (default
# 100 passes), ECO_MAX_BUFFER_PERCENT its buffer share (default 20), ECO_SETUP = 0 skips setup repair, and
# ECO_SLEW_MARGIN and ECO_CAP_MARGIN set the margins of slew and capacitance repair (percent, default 0),
# ECO_MAX_WIRE_LENGTH the longest wire that it leaves without a repeater (um, default: none), and ECO_CLOCK_SLEW the
# slew at a register clock pin (ps at the slow corner) over which the driver of its net is made larger (default:
# none). ECO_PIN_CUT_KEEPOUTS = 1 keeps the router's V1 cuts off the cuts inside clock gate pins, and
# ECO_INPUT_HOLD_MARGIN sets a wider hold margin for the paths from input ports (ps, default: none). ECO_SDC names
# the level's flow constraints, read again once the parasitics are extracted. ECO_GLOBAL_ROUTE and ECO_SETUP_ARGS
# are described where they apply.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT).odb $::env(ECO_INPUT).sdc
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

source $::env(WCC_FLOW_LIB)/wcc_flow.tcl
set block [ord::get_db_block]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : $::env(HOLD_SLACK_MARGIN)}]
set eco_setup [expr {[info exists ::env(ECO_SETUP)] ? $::env(ECO_SETUP) : 1}]
set hold_passes [expr {[info exists ::env(ECO_HOLD_PASSES)] ? $::env(ECO_HOLD_PASSES) : 100}]
set spef_dir $::env(RESULTS_DIR)

# Extract and read the parasitics for every corner
proc eco_extract {name} {
  set spef $::env(RESULTS_DIR)/$name.spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach scene [eco_scenes] {
    read_spef -corner $scene $spef
  }
  puts "eco: parasitics of $name extracted"
}

proc eco_scenes {} {
  set names {}
  foreach scene [sta::scenes] {
    if {[llength [info commands $scene]]} {
      set scene [$scene name]
    }
    lappend names $scene
  }
  return $names
}
proc eco_worst {scene delay} {
  set path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -endpoint_path_count 1 \
    -sort_by_slack]
  if {![llength $path]} { return "none" }
  return [format %.1f [get_property [lindex $path 0] slack]]
}
proc eco_report {label} {
  foreach scene [eco_scenes] {
    puts "eco: $label $scene: setup WNS [eco_worst $scene max] ps, hold WNS [eco_worst $scene min] ps"
  }
  report_tns -max -digits 1
  report_tns -min -digits 1
}

eco_extract $::env(ECO_INPUT)

# Read the level's constraints again with these parasitics, so that the port budgets count from the register
# nearest the mean arrival of the routed tree, as sign-off measures it
# The input's SDC names the reference register that the clock tree step chose on estimated wires. In top run 18 its
# clock arrived about 50 ps after the register that sign-off took on the routed layout, so that the flow read hold
# met at FF (+8.7 ps) where sign-off read -40.1 ps at SS on sn_req_addr[35] into a register clocked late. An input
# delay with a reference pin can't be replaced, so the new reference is added beside the old one, and each path
# takes the worse of the two.
if {[env_var_exists_and_non_empty ECO_SDC]} {
  set ::clock_tree_built 1
  read_sdc $::env(ECO_SDC)
  set_propagated_clock [all_clocks]
  puts "eco: constraints read again from $::env(ECO_SDC) with the routed parasitics"
}
eco_report "routed"

# ECO_PIN_POSITIONS names a pin position file (scripts/slice_pin_positions.tcl) whose shapes replace the pins' own,
# ahead of routing; every wire is routed again below, so the nets reach the pins where they now stand
if {[env_var_exists_and_non_empty ECO_PIN_POSITIONS]} {
  source $::env(WCC_FLOW_LIB)/wcc_flow.tcl
  source $::env(ECO_PIN_POSITIONS)
  puts "eco: pin shapes set from $::env(ECO_PIN_POSITIONS)"
}

# Record every instance's master and place and every net's pins, to find the wires to tear up afterwards
set before_inst [dict create]
foreach inst [$block getInsts] {
  dict set before_inst [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set before_net [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} { continue }
  dict set before_net [$net getName] [wcc::net_pins $net]
}

remove_fillers

# Tear up every signal wire, then load the global routes from the guides
# The wires must go before the incremental router opens. With any wire in the database it rebuilds its grid with
# every routed net as a blockage and none as a net, so the nets that repair touches are routed around phantom wires
# (M3 keeps 206k of 731k tracks) while the wires are torn up anyway. The layer adjustments are stored in the
# database, and route_layers.tcl is not sourced again because its legalization would move cells outside the router.
set torn 0
foreach net [$block getNets] {
  if {[$net isSpecial]} { continue }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr torn
  }
}
if {![grt::have_routes]} {
  error "eco: no global routes in the guides of $::env(ECO_INPUT)"
}
# ECO_GLOBAL_ROUTE = 1 keeps the incremental global router closed through repair: the nets that repair touches are
# estimated from their placement (Steiner trees), and every net is routed globally again, with the flow's
# GLOBAL_ROUTE_ARGS, once repair is done. Slice run 14's first five rounds stopped in incremental global routing
# with an edge usage of 65,535 against 3,300 (GRT-0228, in M6 on the fifth): where setup repair undoes a move, the
# router rebuilds the net's route from its guides in the database, and for nets whose pins an earlier move had
# changed the guides no longer reach the pins (GRT-0304, "pins not covered"); the usage is then taken away twice
# and wraps below zero. Routing every net again at the start of the round did not help (the fifth round), since
# the guides in the database are still the old ones when repair undoes its moves.
set eco_full_route [expr {[env_var_exists_and_non_empty ECO_GLOBAL_ROUTE] && $::env(ECO_GLOBAL_ROUTE)}]
if {$eco_full_route} {
  puts "eco: wires of $torn signal nets torn up, touched nets estimated from placement"
} else {
  puts "eco: wires of $torn signal nets torn up, global routes loaded from the guides"
  global_route -start_incremental
}

# Scale the layer RC of the global-route estimates to the extraction
# Repair drops the extracted parasitics of every net it touches and estimates that net again. Without estimated
# parasitics it falls back to wire load models (EST-0027), which see no wire at all. On the untouched nets of the
# routed slice OpenRCX gives 1.0835 times the estimated capacitance and 0.8878 times the estimated resistance
# (totals over 47,280 signal nets), so the platform values are scaled by these factors.
set cap_scale [expr {[info exists ::env(ECO_RC_CAP_SCALE)] ? $::env(ECO_RC_CAP_SCALE) : 1.0835}]
set res_scale [expr {[info exists ::env(ECO_RC_RES_SCALE)] ? $::env(ECO_RC_RES_SCALE) : 0.8878}]
set rc_file [open $::env(SET_RC_TCL)]
foreach line [split [read $rc_file] \n] {
  if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> layer res cap]} {
    set_layer_rc -layer $layer -resistance [expr {$res * $res_scale}] -capacitance [expr {$cap * $cap_scale}]
  } elseif {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via res]} {
    set_layer_rc -via $via -resistance [expr {$res * $res_scale}]
  }
}
close $rc_file
puts "eco: layer RC scaled by $cap_scale (capacitance) and $res_scale (resistance)"

# Estimate every net from its global route (or its placement), then put the extracted parasitics back on top
estimate_parasitics [expr {$eco_full_route ? "-placement" : "-global_routing"}]
foreach scene [eco_scenes] {
  read_spef -corner $scene $spef_dir/$::env(ECO_INPUT).spef
}

# Slew and capacitance are repaired with a margin (ECO_SLEW_MARGIN and ECO_CAP_MARGIN, percent of the limit, default
# 0), because sign-off extracts the layout on its own: on slice run 13 it read 14 pins at SS up to 13.7 ps (4.3%) over
# the 320 ps slew limit after a round that had left none.
set slew_margin [expr {[info exists ::env(ECO_SLEW_MARGIN)] ? $::env(ECO_SLEW_MARGIN) : 0}]
set cap_margin [expr {[info exists ::env(ECO_CAP_MARGIN)] ? $::env(ECO_CAP_MARGIN) : 0}]
# A repair that stops on a net whose global route it cannot rebuild (RSZ-0074) holds that net (dont_touch) and runs
# again, up to 25 nets, and the held nets are reported and let go afterwards. On slice run 14's fix-up both repairs
# stopped at their start on one repeater's net, whose guides from the round reached two of its three pins, and left
# 34 pins over the slew limit at sign-off. Top run 19's fix-up, on a database that had been fixed up once, stopped
# on a sixth such net with five held. Any other stop is reported, and the round goes on to setup and hold repair.
set wire_args {}
if {[env_var_exists_and_non_empty ECO_MAX_WIRE_LENGTH]} {
  set wire_args [list -max_wire_length $::env(ECO_MAX_WIRE_LENGTH)]
}
proc eco_repair_design {label} {
  global slew_margin cap_margin wire_args
  set held {}
  while {1} {
    utl::teeStringBegin
    set failed [catch {repair_design -slew_margin $slew_margin -cap_margin $cap_margin {*}$wire_args -verbose} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    if {[regexp {RSZ-0074[^\n]*net '([^']+)'} $output -> net] && [lsearch -exact $held $net] < 0 \
        && [llength $held] < 25} {
      puts "eco: $label slew and capacitance repair stopped at net $net (RSZ-0074), held and run again"
      [[ord::get_db_block] findNet $net] setDoNotTouch 1
      lappend held $net
      continue
    }
    puts "eco: $label slew and capacitance repair stopped: $message"
    break
  }
  foreach net $held {
    [[ord::get_db_block] findNet $net] setDoNotTouch 0
  }
  if {[llength $held]} {
    puts "eco: $label slew and capacitance repair left [llength $held] held nets alone: $held"
  }
}
eco_repair_design first

# Clock slew at the register clock pins
# repair_design leaves clock nets alone. After slice run 13's round, which routed every net again, sign-off read
# 63.0 ps at TT against the 60 ps limit at 7 pins behind two clock gates (90.0 ps and 74.9 ps at SS): an ICGx5 or
# ICGx3 copy driving 6 to 8 registers spread over 40 um. Each net whose worst sink reads over ECO_CLOCK_SLEW at the
# slow corner gets the next larger driver of its kind, up to three steps, ahead of setup and hold repair, which
# then see the clock arrivals that the change moves.
set clock_ladders {
  {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5 ICGx8DC}
  {BUFx2 BUFx3 BUFx4 BUFx5 BUFx8 BUFx12f BUFx16f BUFx24}
}
proc eco_larger_master {name} {
  global clock_ladders
  if {![regexp {^([^_]+)(_ASAP7_75t_\S+)$} $name -> size suffix]} { return "" }
  foreach ladder $clock_ladders {
    set k [lsearch -exact $ladder $size]
    if {$k >= 0 && $k + 1 < [llength $ladder]} {
      return [lindex $ladder [expr {$k + 1}]]$suffix
    }
  }
  return ""
}
# Split a clock net whose driver is already the largest (wcc::split_clock_net)
# In top run 18 the fix-up left two tree buffers under the taps at BUFx24 with 111.6 and 86.6 ps at their far
# registers at SS.
proc eco_clock_slew {limit} {
  set resized 0
  set split [dict create]
  set split_count 0
  for {set step 1} {$step <= 3} {incr step} {
    set drivers [dict create]
    foreach pin [all_registers -clock_pins] {
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew <= $limit} { continue }
      set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
      if {$driver eq ""} { continue }
      set inst [get_full_name [get_cells -of_objects $driver]]
      if {$inst eq ""} { continue }
      if {![dict exists $drivers $inst] || [dict get $drivers $inst] < $slew} {
        dict set drivers $inst $slew
      }
    }
    if {![dict size $drivers]} { break }
    dict for {inst slew} $drivers {
      set master [get_property [get_cells $inst] ref_name]
      set larger [eco_larger_master $master]
      if {$larger eq "" || ![llength [get_lib_cells */$larger]]} {
        if {[dict exists $split $inst]} { continue }
        dict set split $inst 1
        set copy [wcc::split_clock_net [sta::sta_to_db_inst [get_cells $inst]]]
        if {$copy eq ""} {
          puts [format "eco: clock net of %s (%s) at %.1f ps, no larger driver and no split" $inst $master $slew]
        } else {
          puts [format "eco: clock net of %s (%s) at %.1f ps, no larger driver, %s" $inst $master $slew $copy]
          incr split_count
        }
        continue
      }
      replace_cell [get_cells $inst] [lindex [get_lib_cells */$larger] 0]
      incr resized
      puts [format "eco: clock net of %s at %.1f ps, %s made %s" $inst $slew $master $larger]
    }
  }
  puts "eco: $resized clock drivers made larger, $split_count clock nets split"
}
if {[env_var_exists_and_non_empty ECO_CLOCK_SLEW]} {
  eco_clock_slew $::env(ECO_CLOCK_SLEW)
}

# ECO_CLOCK_BALANCE = 1 balances the routed top's clock arrivals again (eco_clock.tcl)
if {[env_var_equals ECO_CLOCK_BALANCE 1]} {
  source $::env(WCC_FLOW_LIB)/eco_clock.tcl
}

# ECO_SETUP_ARGS adds options to setup repair, for instance -skip_buffering.
set setup_args {}
if {[env_var_exists_and_non_empty ECO_SETUP_ARGS]} {
  set setup_args $::env(ECO_SETUP_ARGS)
}
if {$eco_setup} {
  repair_timing -setup -setup_margin 0 -repair_tns 100 {*}$setup_args -verbose
}
# Hold repair is bounded: on the routed slice it spent 700 passes, one buffer each, on a single scan input
# A repair that stops at its buffer share (RSZ-0060) keeps its buffers, and the chains below take what is left.
set buffer_percent [expr {[info exists ::env(ECO_MAX_BUFFER_PERCENT)] ? $::env(ECO_MAX_BUFFER_PERCENT) : 20}]
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_passes $hold_passes \
    -max_buffer_percent $buffer_percent -verbose} message]} {
  puts "eco: hold repair stopped: $message"
}

# Hold chains for what repair left
# For each endpoint still under the margin at a corner, buffers go in front of that pin alone until its slack clears
# the margin, at most sixteen a pin (a BUFx2 adds about 11 ps at FF).
set chained 0
foreach scene [eco_scenes] {
  # Paths are freed once timing changes, so the pins are named before any buffer goes in
  set pins {}
  foreach path [find_timing_paths -path_delay min -scenes $scene -slack_max [expr {$hold_margin - 0.1}] \
      -group_path_count 1000 -endpoint_path_count 1] {
    lappend pins [get_full_name [get_property $path endpoint]]
  }
  foreach pin $pins {
    for {set k 0} {$k < 16} {incr k} {
      if {[get_property [get_pins $pin] slack_min] >= $hold_margin} { break }
      set name eco_hold_[incr chained]
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets -of_objects [get_pins $pin]] -load_pins [get_pins $pin] \
        -buffer_name $name -net_name ${name}_net
    }
    puts [format "eco: %s hold %.1f ps after %d chain buffers" $pin [get_property [get_pins $pin] slack_min] $k]
  }
}
puts "eco: $chained hold chain buffers"

# Inputs: a wider hold margin on the paths from the input ports (ECO_INPUT_HOLD_MARGIN, ps)
# The port budgets count from the register nearest the mean clock arrival (at_mean_arrival), which this session,
# with both corners loaded, picks for both corners at once, while sign-off picks it for one corner at a time. On
# top run 16 the round left the snoop input sn_req_valid into u_snoop/port_valid at no worse than -0.2 ps of hold,
# and sign-off read -16.4 ps at FF, -16.5 ps at TT and -10.3 ps at SS.
if {[env_var_exists_and_non_empty ECO_INPUT_HOLD_MARGIN]} {
  set input_margin $::env(ECO_INPUT_HOLD_MARGIN)
  set inputs [all_inputs]
  set input_chained 0
  foreach scene [eco_scenes] {
    set pins {}
    foreach path [find_timing_paths -from $inputs -path_delay min -scenes $scene \
        -slack_max [expr {$input_margin - 0.1}] -group_path_count 1000 -endpoint_path_count 1] {
      lappend pins [get_full_name [get_property $path endpoint]]
    }
    foreach pin $pins {
      for {set k 0} {$k < 16} {incr k} {
        set worst 1e9
        foreach path [find_timing_paths -from $inputs -to [get_pins $pin] -path_delay min -scenes $scene] {
          set worst [expr {min($worst, [get_property $path slack])}]
        }
        if {$worst >= $input_margin} { break }
        set name eco_input_hold_[incr input_chained]
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets -of_objects [get_pins $pin]] \
          -load_pins [get_pins $pin] -buffer_name $name -net_name ${name}_net
      }
      puts [format "eco: %s hold from the inputs %.1f ps after %d chain buffers" $pin $worst $k]
    }
  }
  puts "eco: $input_chained input hold chain buffers"
}

# Repair slew and capacitance again on the nets that hold repair and the chains made or loaded
# In top run 15 the worst slew at sign-off, 418.8 ps, was at the input of a buffer on a net that hold repair had
# loaded after the first repair_design.
eco_repair_design second

detailed_placement
check_placement -verbose

# Tear up the wires of every net whose pins changed, or whose cells were moved or resized
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $before_inst $name] || [dict get $before_inst $name] ne $now} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} { continue }
  set name [$net getName]
  if {![dict exists $before_net $name] || [dict get $before_net $name] ne [wcc::net_pins $net]} {
    dict set touched $name $net
  }
}
puts "eco: [dict size $touched] nets touched"

# Route the touched nets again, every other net keeps its guides (or route every net again)
if {$eco_full_route} {
  global_route {*}$::env(GLOBAL_ROUTE_ARGS)
} else {
  global_route -end_incremental -verbose
}
set unguided 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getTermCount] > 1 && ![llength [$net getGuides]]} {
    incr unguided
  }
}
if {$unguided} {
  error "eco: $unguided nets without guides after global routing"
}

# Keep the router's V1 cuts off the V1 cuts inside clock gate pins (ECO_PIN_CUT_KEEPOUTS = 1, see
# wcc::pin_cut_keepouts), or inside the pins of the masters that ECO_PIN_CUT_MASTERS lists; the obstructions go
# again once the nets are routed.
set keepouts {}
if {[env_var_equals ECO_PIN_CUT_KEEPOUTS 1]} {
  source $::env(WCC_FLOW_LIB)/wcc_flow.tcl
  if {[env_var_exists_and_non_empty ECO_PIN_CUT_MASTERS]} {
    set keepouts [wcc::pin_cut_keepouts 0.030 $::env(ECO_PIN_CUT_MASTERS)]
  } else {
    set keepouts [wcc::pin_cut_keepouts]
  }
  puts "eco: [llength $keepouts] V1 keep-outs over the cuts inside cell pins"
}

set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1 -drc_report_iter_step 5]
if {[env_var_exists_and_non_empty OR_SEED]} {
  lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args
if {[llength $keepouts]} {
  wcc::drop_pin_cut_keepouts $keepouts
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
orfs_write_sdc $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).sdc

eco_extract $::env(ECO_OUTPUT)
eco_report "after the round"
