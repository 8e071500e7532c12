# Slice floorplan and scan check

# Run from the project's root:
#   CHECK_ODB=build/wcc_slice/results/asap7/wcc_slice/base/3_place.odb CHECK_CONFIG=flow/wcc_slice/config.mk \
#     openroad -exit -no_init scripts/check_floorplan.tcl
# It exits 1 on any violation. To see it fail, give it a copy of the settings with a layer above M6:
#   sed 's/^export MAX_ROUTING_LAYER = M6/export MAX_ROUTING_LAYER = M7/' flow/wcc_slice/config.mk > build/wcc_slice/bad.mk
#   CHECK_CONFIG=build/wcc_slice/bad.mk ... openroad -exit -no_init scripts/check_floorplan.tcl

set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}
proc pass {message} {
  puts "ok   $message"
}

# Read the settings
foreach name {CHECK_ODB CHECK_CONFIG} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "FAIL $name is not set or names no file"
    exit 1
  }
}
set settings [dict create]
set config [open $::env(CHECK_CONFIG)]
while {[gets $config line] >= 0} {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $config
puts "check_floorplan: settings from $::env(CHECK_CONFIG)"

# Load the placed slice
puts "check_floorplan: reading $::env(CHECK_ODB)"
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# Routing layers: nothing above M6
set top_layer M6
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
foreach key {MAX_ROUTING_LAYER IO_PLACER_H IO_PLACER_V} {
  if {![dict exists $settings $key]} {
    fail "setting $key is missing"
    continue
  }
  foreach layer [dict get $settings $key] {
    set found [$tech findLayer $layer]
    if {$found eq "NULL" || [$found getRoutingLevel] > $top_level} {
      fail "setting $key names $layer, above $top_layer"
    } else {
      pass "setting $key names $layer"
    }
  }
}
set high_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] && [$box getTechVia] ne "NULL"} {
        set layer [[$box getTechVia] getTopLayer]
      } elseif {[$box isVia]} {
        set layer [[$box getBlockVia] getTopLayer]
      } else {
        set layer [$box getTechLayer]
      }
      if {[$layer getRoutingLevel] > $top_level} {
        incr high_shapes
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
        incr high_shapes
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        incr high_shapes
      }
    }
  }
}
if {$high_shapes > 0} {
  fail "$high_shapes wire or pin shapes above $top_layer"
} else {
  pass "no wire or pin shape above $top_layer"
}

# Utilization over the core
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getName] eq "fakeram_256x128"} {
    lappend srams $inst
  }
}
set utilization [expr {100.0 * $cell_area / $core_area}]
if {$utilization < 53.0 || $utilization > 65.0} {
  fail [format "utilization %.1f%% is outside 53 to 65%%" $utilization]
} else {
  pass [format "utilization %.1f%% (%.0f of %.0f um2)" $utilization $cell_area $core_area]
}

# Share of SLVT cells, taps aside
set logic_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
    continue
  }
  incr logic_cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt_cells
  }
}
set slvt_share [expr {100.0 * $slvt_cells / max(1, $logic_cells)}]
if {$slvt_share > 25.0} {
  fail [format "SLVT is %.1f%% of %d cells, limit 25%%" $slvt_share $logic_cells]
} else {
  pass [format "SLVT is %.1f%% of %d cells" $slvt_share $logic_cells]
}

# Macro columns and orientation
proc bank_of {inst} {
  set name [$inst getName]
  if {[string match -nocase *mask* $name]} {
    return 8
  }
  regexp {(\d+)\D*$} [regsub {u_sram$} $name ""] -> number
  return $number
}
set die [$block getDieArea]
set middle [expr {([um [$die xMin]] + [um [$die xMax]]) / 2.0}]
if {[llength $srams] != 9} {
  fail "[llength $srams] SRAMs, not 9"
}
foreach inst $srams {
  set bank [bank_of $inst]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set centre [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
  if {$bank == 8} {
    # place_macro puts each bank on the routing grid, 36 nm from the site grid, so the south edge is met to 0.1 um
    set wanted R0
    set side [expr {abs($centre - $middle) < 10.0 && abs([um [$box yMin]] - [um [$core yMin]]) < 0.1}]
    set where "logic column at the south edge"
  } elseif {$bank % 2 == 0} {
    set wanted MY
    set side [expr {abs([um [$box xMin]] - [um [$core xMin]]) < 0.01}]
    set where "west column"
  } else {
    set wanted R0
    set side [expr {abs([um [$core xMax]] - [um [$box xMax]]) < 0.1}]
    set where "east column"
  }
  set tier [expr {$bank / 2}]
  if {$bank < 8} {
    set expected_top [expr {[um [$core yMax]] - $tier * ([um [$core dy]] - [um [$box getDY]]) / 3.0}]
    if {abs([um [$box yMax]] - $expected_top) > 0.3} {
      set side 0
      set where "$where, tier $tier from the north"
    }
  }
  if {$orient ne $wanted || !$side || $status ni {FIRM LOCKED COVER}} {
    fail "bank $bank [$inst getName] is $orient $status at [um [$box xMin]] [um [$box yMin]], wanted $wanted in the $where"
  } else {
    pass "bank $bank is $orient in the $where"
  }
}

# Keep-outs beside the SRAMs
# The band is the wider of the row halo and the SRAM power grid's halo, since rows inside the grid's halo have no
# via from their rails to the straps.
set grid_halo [dict get $settings SRAM_GRID_HALO]
set halo_x [expr {max([dict get $settings MACRO_ROWS_HALO_X], $grid_halo)}]
set halo_y [expr {max([dict get $settings MACRO_ROWS_HALO_Y], $grid_halo)}]
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach sram $srams {
    set keep [$sram getBBox]
    if {[um [$box xMax]] > [um [$keep xMin]] - $halo_x + 1e-3 && [um [$box xMin]] < [um [$keep xMax]] + $halo_x - 1e-3 &&
        [um [$box yMax]] > [um [$keep yMin]] - $halo_y + 1e-3 && [um [$box yMin]] < [um [$keep yMax]] + $halo_y - 1e-3} {
      incr intruders
      if {$intruders <= 5} {
        puts "     [$inst getName] lies in the keep-out of [$sram getName]"
      }
    }
  }
}
if {$intruders > 0} {
  fail "$intruders cells in the SRAM keep-outs ($halo_x x $halo_y um)"
} else {
  pass "no cell in the SRAM keep-outs ($halo_x x $halo_y um)"
}

# Pins on the north edge, clock at its middle
set off_north 0
set unplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  set box [$bterm getBBox]
  if {[llength $bpins] == 0} {
    incr unplaced
    continue
  }
  if {[$box yMax] != [$die yMax]} {
    incr off_north
    if {$off_north <= 5} {
      puts "     pin [$bterm getName] at [um [$box xMin]] [um [$box yMin]] is not on the north edge"
    }
  }
  if {[$bterm getName] eq "clk"} {
    set clock_x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
    if {abs($clock_x - $middle) > 1.0} {
      fail "clock pin at x = $clock_x um, not at the middle ($middle um)"
    } else {
      pass "clock pin at the middle of the north edge"
    }
  }
}
if {$off_north + $unplaced > 0} {
  fail "$off_north signal pins off the north edge, $unplaced unplaced"
} else {
  pass "every signal pin on the north edge"
}

# Scan chains, traced from each scan input through SI and QN
# Buffers and inverters that repair puts on a chain are searched through, breadth first, because the QN net
# also feeds the flop's functional loads.
proc next_stage {block net k} {
  set queue [list $net]
  set seen {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "tst_scan_out\[$k\]"} {
        return end
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[regexp {^(BUF|INV|HB)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal]} {
            lappend queue [$out getNet]
          }
        }
      }
    }
  }
  return ""
}
set chain_count 16
set chain_limit 600
set on_chain [dict create]
for {set k 0} {$k < $chain_count} {incr k} {
  set net [[$block findBTerm "tst_scan_in\[$k\]"] getNet]
  set length 0
  set ended 0
  while {$length <= 10000} {
    set next [next_stage $block $net $k]
    if {$next eq "end"} {
      set ended 1
      break
    }
    if {$next eq ""} {
      break
    }
    incr length
    dict incr on_chain [$next getName]
    set net [[$next findITerm QN] getNet]
  }
  if {!$ended} {
    fail "chain $k does not reach tst_scan_out\[$k\] after $length flops"
  } elseif {$length == 0 || $length > $chain_limit} {
    fail "chain $k has $length flops, limit $chain_limit"
  } else {
    pass "chain $k has $length flops"
  }
}
set flops 0
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    incr flops
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      fail "flop [$inst getName] is a [[$inst getMaster] getName], not a scan flop"
    }
  }
}
set twice 0
dict for {name count} $on_chain {
  if {$count > 1} {
    incr twice
  }
}
if {[dict size $on_chain] != $flops || $twice > 0} {
  fail "[dict size $on_chain] of $flops flops on a chain, $twice more than once"
} else {
  pass "every one of $flops flops on exactly one chain"
}

if {$failures > 0} {
  puts "check_floorplan: $failures violations"
  exit 1
}
puts "check_floorplan: no violations"
exit 0
