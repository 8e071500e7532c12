# Flow procedures shared by the block scripts

namespace eval wcc {}

# Return the instances whose master name matches pattern
proc wcc::instances_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Return the bank number of an SRAM instance
# The mask bank is bank 8 whether its name carries a number or says mask.
proc wcc::bank_of {inst} {
  set name [$inst getName]
  if {[string match -nocase *mask* $name]} {
    return 8
  }
  if {![regexp {(\d+)\D*$} [regsub {u_sram$} $name ""] -> number]} {
    error "no bank number in SRAM instance $name"
  }
  return $number
}

# Return the SRAM instances as a dictionary by bank number
proc wcc::sram_banks {} {
  set banks [dict create]
  foreach inst [wcc::instances_of fakeram_256x128] {
    dict set banks [wcc::bank_of $inst] $inst
  }
  if {[dict size $banks] != 9} {
    error "expected 9 SRAM banks, found [dict size $banks]: [dict keys $banks]"
  }
  return $banks
}

# Return the flip-flop instances, clock gates excluded
proc wcc::flops {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF)} $master]} {
      lappend found $inst
    }
  }
  return $found
}

# Convert microns to database units
proc wcc::dbu {microns} {
  return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# Convert database units to microns
proc wcc::um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# Take every non-default rule off the nets, except the rules named in keep, and return how many had one
# With a rule five tracks wide on the slice's clock trunk, this global router stopped at once with GRT-0228 (an edge
# usage of 65,440 against 3,300), a 16-bit underflow in its rule-aware edge cost. The slice's rule of twice the
# spacing at minimum width routes (see the slice's clock_pre.tcl), so the slice keeps that one.
proc wcc::drop_ndrs {{keep {}}} {
  set ruled 0
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [lsearch -exact $keep [$rule getName]] < 0} {
      $net setNonDefaultRule NULL
      incr ruled
    }
  }
  return $ruled
}

# Keep the router's V1 cuts away from the V1 cuts drawn inside clock gate pins
# An ICG's CLK pin (and its ENA, GCLK and SE in the DC variants) carries V1 cuts of its own. The router spaces its
# cuts from other nets' shapes by the LEF's 18 nm but not from a cut of the pin that it lands on, and the kit's
# deck asks 23 to 30 nm between cuts out of line (V1.S.1 to V1.S.4): slice run 13 had four router cuts 18.0 to
# 18.4 nm from a CLK pin's own cut, two of which sign-off's drc found in the top (V1.S.2). A V1 obstruction
# over each such cut, grown by margin um, sends the router to the pin's M2 shape or its M1 away from the cut.
# pattern lists the masters (globs); the top's run 16 also had four router cuts 18.0 nm from the in-pin cuts of
# NAND3x2 and NOR3x2 A pins, offset by 3 to 6 nm.
# Returns the obstructions made; wcc::drop_pin_cut_keepouts takes them out again after routing.
proc wcc::pin_cut_keepouts {{margin 0.030} {pattern ICG*}} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set v1 [$tech findLayer V1]
  set made {}
  set grow [wcc::dbu $margin]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set wanted 0
    foreach one $pattern {
      if {[string match $one [$master getName]]} {
        set wanted 1
      }
    }
    if {!$wanted} continue
    set bbox [$inst getBBox]
    set x0 [$bbox xMin]
    set y0 [$bbox yMin]
    set width [$master getWidth]
    set height [$master getHeight]
    set orient [$inst getOrient]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} continue
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] ne $v1} continue
          set x1 [$box xMin]
          set y1 [$box yMin]
          set x2 [$box xMax]
          set y2 [$box yMax]
          # The orientations of standard cell rows, about the cell's own outline
          switch -- $orient {
            R0 { set xs [list $x1 $x2]; set ys [list $y1 $y2] }
            MX { set xs [list $x1 $x2]; set ys [list [expr {$height - $y2}] [expr {$height - $y1}]] }
            MY { set xs [list [expr {$width - $x2}] [expr {$width - $x1}]]; set ys [list $y1 $y2] }
            R180 {
              set xs [list [expr {$width - $x2}] [expr {$width - $x1}]]
              set ys [list [expr {$height - $y2}] [expr {$height - $y1}]]
            }
            default { error "wcc::pin_cut_keepouts: [$inst getName] is placed $orient" }
          }
          lappend made [odb::dbObstruction_create $block $v1 \
            [expr {$x0 + [lindex $xs 0] - $grow}] [expr {$y0 + [lindex $ys 0] - $grow}] \
            [expr {$x0 + [lindex $xs 1] + $grow}] [expr {$y0 + [lindex $ys 1] + $grow}]]
        }
      }
    }
  }
  return $made
}

proc wcc::drop_pin_cut_keepouts {made} {
  foreach obs $made {
    odb::dbObstruction_destroy $obs
  }
}

# Return the least and greatest insertion delay of the slice, from the clk pin's min_clock_tree_path and
# max_clock_tree_path arcs in a Liberty view of it
proc wcc::slice_tree {lib_file} {
  set channel [open $lib_file r]
  set text [read $channel]
  close $channel
  set pattern {timing_type\s*:\s*TYPE\s*;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)}
  set delays {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    if {![regexp [string map [list TYPE $type] $pattern] $text -> value]} {
      error "wcc::slice_tree: no $type arc on clk in $lib_file"
    }
    lappend delays $value
  }
  return $delays
}

# Pin shapes from a position file (scripts/slice_pin_positions.tcl): the file names its database units, and each
# wcc::pin_box gives one pin its one box, replacing any shape that the pin had
proc wcc::pin_units {units} {
  set here [[ord::get_db_tech] getDbUnitsPerMicron]
  if {$units != $here} {
    error "wcc::pin_units: the position file is in $units units a micron, this database in $here"
  }
}
proc wcc::pin_box {name layer x1 y1 x2 y2} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "wcc::pin_box: no pin $name"
  }
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  if {$tech_layer eq "NULL"} {
    error "wcc::pin_box: no layer $layer"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $tech_layer $x1 $y1 $x2 $y2
  $bpin setPlacementStatus FIRM
}

# Read the parasitics extracted from ECO_INPUT.odb (ECO_INPUT.spef, no older than the database) for every corner,
# and return the file and the corners' names; label names the calling stage in the error
proc wcc::read_input_parasitics {label} {
  set spef $::env(RESULTS_DIR)/$::env(ECO_INPUT).spef
  if {![file exists $spef] || [file mtime $spef] < [file mtime $::env(RESULTS_DIR)/$::env(ECO_INPUT).odb]} {
    error "$label: no parasitics extracted from $::env(ECO_INPUT).odb ($spef)"
  }
  set scenes {}
  foreach scene [sta::scenes] {
    if {[llength [info commands $scene]]} {
      set scene [$scene name]
    }
    lappend scenes $scene
    read_spef -corner $scene $spef
  }
  return [list $spef $scenes]
}

# Detailed routing around the wires already in place, again after each stop on a pin without an access point
# (DRT-1231): the wires of that pin's net are taken off too, up to tries times. Slice run 16's pin ECO stopped
# this way on the scan enable of a register that it had not touched.
proc wcc::detailed_route_retry {args tries} {
  set block [ord::get_db_block]
  for {set try 0} {$try <= $tries} {incr try} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$args} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      return $try
    }
    if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $output -> pin]} {
      error "wcc::detailed_route_retry: $message"
    }
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "wcc::detailed_route_retry: no instance for pin $pin"
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      error "wcc::detailed_route_retry: $pin has no access point and no wire to take off"
    }
    odb::dbWire_destroy [$net getWire]
    puts "wcc::detailed_route_retry: $pin has no access point, wires of [$net getName] taken off, routing again"
  }
  error "wcc::detailed_route_retry: still stopping after $tries tries"
}

# Split a clock net whose driver is already the largest: a copy of the driver, on the same inputs, takes the half of
# the sinks beyond the median of the net's longer side, and stands at their centre. The caller legalises it and
# routes both nets again. A split net keeps its driver's name, the copy's name ends in _split. Returns a line that
# says what moved, or an empty string where the net cannot be split.
proc wcc::split_clock_net {inst} {
  set block [ord::get_db_block]
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set output $iterm }
  }
  if {$output eq ""} { return "" }
  set net [$output getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend sinks [list $iterm $x $y]
  }
  if {[llength $sinks] < 2 || [llength [$net getBTerms]]} { return "" }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  set moved [lrange $sorted [expr {[llength $sorted] / 2}] end]
  set name "[$inst getName]_split"
  set copy [odb::dbInst_create $block [$inst getMaster] $name]
  if {$copy eq "NULL"} { return "" }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  set copy_net [odb::dbNet_create $block "[$net getName]_split"]
  $copy_net setSigType CLOCK
  [$copy findITerm [[$output getMTerm] getName]] connect $copy_net
  set mx 0
  set my 0
  foreach sink $moved {
    lassign $sink iterm x y
    $iterm disconnect
    $iterm connect $copy_net
    incr mx $x
    incr my $y
  }
  $copy setLocation [expr {$mx / [llength $moved]}] [expr {$my / [llength $moved]}]
  $copy setPlacementStatus PLACED
  return "[llength $moved] of [llength $sinks] sinks moved to $name"
}

# The worst slack at a scene (delay max or min) in ps, or "none" where no path is timed
proc wcc::worst_slack {scene delay} {
  set path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -endpoint_path_count 1]
  if {![llength $path]} { return "none" }
  return [format %.2f [get_property [lindex $path 0] slack]]
}

# The pins of a net, as sorted instance/pin and port names, to tell which nets an ECO changed
proc wcc::net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Write an ECO stage's database and constraints as ECO_OUTPUT, then extract its parasitics and read them for every
# scene; the extraction comes after the database is written (see flow/lib/eco_vt.tcl)
proc wcc::write_and_extract {scenes} {
  orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
  orfs_write_sdc $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).sdc
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).spef
  foreach scene $scenes {
    read_spef -corner $scene $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).spef
  }
}

# The instance that drives an instance pin's net, or NULL
proc wcc::driver_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return NULL }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} { return [$other getInst] }
  }
  return NULL
}

# The input pins that an instance's outputs drive
proc wcc::loads_of {inst} {
  set loads {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} { lappend loads $load }
      }
    }
  }
  return $loads
}
