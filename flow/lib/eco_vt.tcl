# Setup repair by threshold voltage on a routed database

# A cell and its twin of another threshold voltage share their layout, so the swap leaves every wire in place and
# the extracted parasitics stand: no net is routed again. The repair rounds before this stage route every net again
# after repair, and routed setup then came out 30 to 90 ps worse than their estimates.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT).odb $::env(ECO_INPUT).sdc
set_propagated_clock [all_clocks]

# Read the parasitics that the stage before extracted from this database, for every corner
# Extracting here is not an option: a database written after extract_parasitics read 28,214 router markers in a
# 13 x 15 um box of slice run 15 (shorts, rect-only and spacing) where the same database before it read none.
source $::env(WCC_FLOW_LIB)/wcc_flow.tcl
lassign [wcc::read_input_parasitics eco_vt] spef scenes

# Read the level's constraints again where ECO_SDC names them, as the fix-up does (eco.tcl), for new slice views or
# port budgets on a finished layout
if {[env_var_exists_and_non_empty ECO_SDC]} {
  set ::clock_tree_built 1
  read_sdc $::env(ECO_SDC)
  set_propagated_clock [all_clocks]
  puts "eco_vt: constraints read again from $::env(ECO_SDC)"
}

# Settings: the threshold voltages to leave (most to least), the one to take, the hold to keep at the fast corner,
# and the setup slack under which a path's cells are swapped
set from_vts [expr {[info exists ::env(ECO_VT_FROM)] ? $::env(ECO_VT_FROM) : "R L"}]
set to_vt [expr {[info exists ::env(ECO_VT_TO)] ? $::env(ECO_VT_TO) : "SL"}]
set hold_floor [expr {[info exists ::env(ECO_VT_HOLD_FLOOR)] ? $::env(ECO_VT_HOLD_FLOOR) : 5}]
set passes [expr {[info exists ::env(ECO_VT_PASSES)] ? $::env(ECO_VT_PASSES) : 6}]
set setup_margin [expr {[info exists ::env(ECO_VT_SETUP_MARGIN)] ? $::env(ECO_VT_SETUP_MARGIN) : 0}]
# ECO_VT_REGISTERS = 1 swaps the launching registers too, whose clock-to-output binds where one drives a long net
set registers_too [expr {[info exists ::env(ECO_VT_REGISTERS)] && $::env(ECO_VT_REGISTERS)}]

proc worst {scene delay} {
  set path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -endpoint_path_count 1]
  if {![llength $path]} {
    return "none"
  }
  return [format %.1f [get_property [lindex $path 0] slack]]
}

proc report_state {label} {
  global scenes
  foreach scene $scenes {
    puts "eco_vt: $label $scene: setup WNS [worst $scene max] ps, hold WNS [worst $scene min] ps"
  }
  report_tns -max -digits 1
}

# Return the faster twin of a combinational cell, or an empty string
proc twin {inst} {
  global from_vts to_vt registers_too
  set master [[$inst getMaster] getName]
  set excluded [expr {$registers_too ? {^(ICG|DHL|DLL|TAP|FILL|DECAP)} : {^(DFF|SDF|ICG|DHL|DLL|TAP|FILL|DECAP)}}]
  if {[regexp $excluded $master] || [[$inst getMaster] isBlock]} {
    return ""
  }
  if {![regexp {^(.*_ASAP7_75t_)([A-Z]+)$} $master -> stem vt] || [lsearch -exact $from_vts $vt] < 0} {
    return ""
  }
  # A clock cell keeps its threshold voltage; a register's own clock pin does not count
  foreach net [lmap iterm [$inst getITerms] {$iterm getNet}] {
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && ![regexp {^(DFF|SDF)} $master]} {
      return ""
    }
  }
  set cell [get_lib_cells -quiet */${stem}${to_vt}]
  if {![llength $cell]} {
    return ""
  }
  return ${stem}${to_vt}
}

# Return the instances on the worst path to each endpoint that misses at a scene
proc path_insts {scene delay limit} {
  set found [dict create]
  foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $limit] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[catch {sta::sta_to_db_pin $pin} iterm] || $iterm eq "NULL" || $iterm eq ""} {
        continue
      }
      dict set found [[$iterm getInst] getName] 1
    }
  }
  return [dict keys $found]
}

report_state "routed"
set block [ord::get_db_block]
set swapped [dict create]
set kept [dict create]
set reverted 0
for {set pass 1} {$pass <= $passes} {incr pass} {

  # Swap every cell of a slower threshold on the paths that miss setup at the slow corner
  set count 0
  foreach name [path_insts slow max $setup_margin] {
    if {[dict exists $swapped $name] || [dict exists $kept $name]} {
      continue
    }
    set inst [$block findInst $name]
    set faster [twin $inst]
    if {$faster eq ""} {
      continue
    }
    dict set swapped $name [[$inst getMaster] getName]
    replace_cell $name $faster
    incr count
  }

  # Put back the swapped cells on the paths that now miss hold at the fast corner
  set back 0
  foreach name [path_insts fast min $hold_floor] {
    if {[dict exists $swapped $name]} {
      replace_cell $name [dict get $swapped $name]
      dict unset swapped $name
      dict set kept $name 1
      incr back
    }
  }
  incr reverted $back
  puts "eco_vt: pass $pass swapped $count cells and put back $back for hold"
  if {$count == 0} {
    break
  }
}
puts "eco_vt: [dict size $swapped] cells now $to_vt, $reverted put back for hold"
report_state "after the swaps"

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
orfs_write_sdc $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).sdc

# Only masters were swapped, so the parasitics read above still describe the written database: when it replaces
# its input, the parasitics file is dated with it, so that the next stage of this kind takes it
if {$::env(ECO_OUTPUT) eq $::env(ECO_INPUT)} {
  file mtime $spef [file mtime $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb]
}
