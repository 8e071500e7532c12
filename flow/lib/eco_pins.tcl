# Pin shapes from a position file on a routed database, with only the nets of moved pins routed again
#
# ECO_INPUT names the routed database in RESULTS_DIR (without .odb) and ECO_OUTPUT the database to write;
# ECO_PIN_POSITIONS names the position file (scripts/slice_pin_positions.tcl). Each pin takes the box of the file.
# A pin whose new box still overlaps its old one keeps its wire, which still lands on it; the wire of a pin whose
# box moved clear of the old one is taken off, and that net alone is routed again, globally and in detail, with
# every other wire in place. Slice run 16's second fix-up, which routed every wire again to move one pin, changed
# routed setup at SS from -1.6 to -12.7 ps.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT).odb $::env(ECO_INPUT).sdc
source $::env(WCC_FLOW_LIB)/wcc_flow.tcl
set block [ord::get_db_block]

# Record each pin's box
proc pin_box_of {bterm} {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}
set before [dict create]
foreach bterm [$block getBTerms] {
  dict set before [$bterm getName] [pin_box_of $bterm]
}

global_route -start_incremental
source $::env(ECO_PIN_POSITIONS)

set changed 0
set moved {}
foreach bterm [$block getBTerms] {
  set old [dict get $before [$bterm getName]]
  set new [pin_box_of $bterm]
  if {$old eq $new} {
    continue
  }
  incr changed
  set overlap 0
  foreach o $old {
    foreach n $new {
      lassign $o ol ox1 oy1 ox2 oy2
      lassign $n nl nx1 ny1 nx2 ny2
      if {$ol eq $nl && $ox1 < $nx2 && $nx1 < $ox2 && $oy1 < $ny2 && $ny1 < $oy2} {
        set overlap 1
      }
    }
  }
  if {!$overlap} {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend moved [$bterm getName]
  }
}
puts "eco_pins: $changed pin shapes changed, [llength $moved] moved clear of their old shape: $moved"
global_route -end_incremental -verbose

# The slice's clock trunk nets keep their rule of twice the spacing from the clock tree step. Routing around the
# wires in place, the router then read 51 spacing markers between those nets' M2 pin stubs and the rails (which the
# full routing had passed), and spent 60 iterations on them; the wires already in place keep their spacing, and a
# trunk net routed again here takes the default rule.
puts "eco_pins: non-default rule taken off [wcc::drop_ndrs] nets"
set retries [wcc::detailed_route_retry [list -output_drc $::env(REPORTS_DIR)/5_route_pins_drc.rpt -verbose 1] 8]
puts "eco_pins: detailed routing done after $retries nets taken off for DRT-1231"
set unrouted 0
foreach name $moved {
  set net [[$block findBTerm $name] getNet]
  if {$net ne "NULL" && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
if {$unrouted} {
  error "eco_pins: $unrouted nets of moved pins have no wire after routing"
}
puts "eco_pins: pins set from [file tail $::env(ECO_PIN_POSITIONS)], [llength $moved] nets routed again"

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
orfs_write_sdc $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).sdc

# Extract after the database is written, as eco.tcl does, for the stages that read the parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).spef
puts "eco_pins: parasitics of $::env(ECO_OUTPUT) extracted"
