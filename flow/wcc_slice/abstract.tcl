# Slice abstract for the top

# Run once for each corner, because a session with several corners gives the fast view the slow clock-to-output.
set corner $::env(WCC_CORNER)
set platform /opt/orfs/flow/platforms/asap7
set process [dict get {slow SS fast FF typical TT} $corner]
set views $::env(WCC_VIEWS_DIR)
file mkdir $views

# Read the corner's cells and the SRAM, whose only view is typical
foreach vt {LVT RVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${process}_nldm_2*.lib*]] {
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_db $::env(WCC_ODB)
source $platform/setRC.tcl

# Estimate clock wires on M5, as the clock tree step does
set_wire_rc -clock -layer M5

# Time the functional mode without a driving cell, which the model would count into every arc
# Once the trunk buffer exists the tree is built, and the SDC then propagates the clock, so that the views carry
# the slice's insertion delay.
set slice_views 1
set ::clock_tree_built [expr {[[ord::get_db_block] findInst clk_centre] ne "NULL"}]
read_sdc constraints/wcc_slice/func.sdc

# Read the extracted parasitics of a routed slice, else estimate from placement
set spef [file rootname $::env(WCC_ODB)].spef
if {[file exists $spef]} {
  read_spef $spef
  puts "abstract: parasitics from $spef"
} else {
  estimate_parasitics -placement
  puts "abstract: parasitics estimated from placement"
}

# Write the LEF once, with M1 to M6 obstructed and the M6 supply pins
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/wcc_slice.lef
  # Obstruct each layer over the whole outline, so that the LEF depends on the outline and pins alone
  # write_abstract_lef obstructs each layer over the bounding box of its shapes, which moves with the cells and wires
  # at the edge: slice run 11's repair round moved the implant layers' boxes by up to 0.18 um from run 10's, and the
  # top, laid out on the older LEF, then failed sign-off's macros check. Every box covered 99.4% of the outline
  # or more, and the pins lie on the north edge inside the boxes already, so the whole outline blocks the top's
  # cells and wires where they were blocked before, bar a strip of 0.4 um or less at the edges.
  set lef_file [open $views/wcc_slice.lef]
  set lef [read $lef_file]
  close $lef_file
  if {![regexp {\n\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $lef -> width height]} {
    error "abstract: no SIZE in $views/wcc_slice.lef"
  }
  if {![regexp -indices {\n\s*OBS\s*\n.*?\n\s*END\s*\n} $lef span]} {
    error "abstract: no OBS section in $views/wcc_slice.lef"
  }
  set obs [string range $lef {*}$span]
  set boxes [regsub -all {RECT\s+\S+\s+\S+\s+\S+\s+\S+\s*;} $obs "RECT  0 0 $width $height ;" obs]
  if {$boxes != [regexp -all {LAYER\s} $obs]} {
    error "abstract: $boxes obstruction boxes on [regexp -all {LAYER\s} $obs] layers, one a layer expected"
  }
  set lef [string replace $lef {*}$span $obs]
  set lef_file [open $views/wcc_slice.lef w]
  puts -nonewline $lef_file $lef
  close $lef_file
  puts "abstract: wrote $views/wcc_slice.lef, $boxes layers obstructed over 0 0 $width $height"
}
write_timing_model -library_name wcc_slice_$corner -cell_name wcc_slice $views/wcc_slice_$corner.lib
puts "abstract: wrote $views/wcc_slice_$corner.lib"
