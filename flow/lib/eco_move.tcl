# Move named cells on a routed database, with only the nets of the cells that moved routed again
#
# ECO_INPUT names the routed database in RESULTS_DIR (without .odb) and ECO_OUTPUT the database to write;
# ECO_MOVES lists "instance dx dy" triples in um. The fill is taken out, each cell is moved and the placement is
# legalised, the wires of every net on a cell that ended elsewhere are taken off, and those nets alone are routed
# again, globally and in detail, with every other wire in place; then the fill goes back. Slice run 16's static
# drop on VSS read 1.127% at sign-off, against 1.0%, at its quarter clock buffer clk_quarter_5: that BUFx24 stood
# in the row at 85.86 um, inside the 2 um halo over the mask bank where the grid puts no via from the M1 and M2
# rails to the M5 straps, so the rail fed it from beyond the bank's ends, 7 um and more away.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT).odb $::env(ECO_INPUT).sdc
source $::env(WCC_FLOW_LIB)/wcc_flow.tcl
set block [ord::get_db_block]

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}

global_route -start_incremental
remove_fillers
set named {}
foreach {name dx dy} $::env(ECO_MOVES) {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_move: no instance $name"
  }
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + [wcc::dbu $dx]}] [expr {$y + [wcc::dbu $dy]}]
  $inst setPlacementStatus PLACED
  lappend named $name
}
detailed_placement
check_placement

set moved 0
set nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] eq [$inst getLocation]} {
    continue
  }
  incr moved
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco_move: [llength $named] cells moved by hand, $moved cells in new places, [dict size $nets] nets to route again"
global_route -end_incremental -verbose
# The slice's clock trunk nets keep their rule of twice the spacing from the clock tree step. Routing around the
# wires in place, the router then read 51 spacing markers between those nets' M2 pin stubs and the rails (which the
# full routing had passed), and spent 60 iterations on them; the wires already in place keep their spacing, and a
# trunk net routed again here takes the default rule.
puts "eco_move: non-default rule taken off [wcc::drop_ndrs] nets"
set retries [wcc::detailed_route_retry [list -output_drc $::env(REPORTS_DIR)/5_route_move_drc.rpt -verbose 1] 8]
puts "eco_move: detailed routing done after $retries nets taken off for DRT-1231"
set unrouted 0
dict for {name net} $nets {
  if {[$net getWire] eq "NULL" && [$net getTermCount] > 1} {
    incr unrouted
  }
}
if {$unrouted} {
  error "eco_move: $unrouted nets have no wire after routing"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
foreach name $named {
  lassign [[$block findInst $name] getLocation] x y
  puts [format "eco_move: %s now at (%.3f, %.3f) um" $name [wcc::um $x] [wcc::um $y]]
}

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
orfs_write_sdc $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).sdc

# Extract after the database is written, as eco.tcl does, for the stages that read the parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).spef
puts "eco_move: parasitics of $::env(ECO_OUTPUT) extracted"
