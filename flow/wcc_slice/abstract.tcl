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

# WCC_PART views (the default) writes the LEF and the timing view; WCC_PART clock writes the slice's clock figures
set part [expr {[info exists ::env(WCC_PART)] ? $::env(WCC_PART) : "views"}]
if {$part ni {views clock}} {
  error "abstract: WCC_PART is views or clock, not $part"
}

# Time the functional mode; for the views without a driving cell, which the model would count into every arc
# Once the trunk buffer exists the tree is built, and the SDC then propagates the clock, so that the views carry
# the slice's insertion delay.
set slice_views [expr {$part eq "views"}]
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

# The slice's registers and their mean clock arrival from its clock pin, as the top's constraints count them
# Flat timing counts the port budgets from the mean clock arrival at every register of both levels, and the top's
# own constraints add the slice's registers from these figures (constraints/wcc_top/common.sdc). This session
# has the slice's own driving cell on its clock pin, as the top's leaf buffer drives it.
if {$part eq "clock"} {
  lassign [::clock_arrival::measure clk] name pins means
  if {![dict size $means]} {
    error "abstract: no clock tree, so no mean clock arrival"
  }
  set mean [expr {[lindex [dict values $means] 0] * 1e12}]
  set file [open $views/wcc_slice_clock_$corner.tcl w]
  puts $file [format "dict set ::wcc_slice_clock %s {registers %d mean_ps %.2f}" $corner [dict size $pins] $mean]
  close $file
  puts [format "abstract: %d registers, mean clock arrival %.2f ps at the %s corner" [dict size $pins] $mean $corner]
  exit 0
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
# The view without derates: write_timing_model sets the SDC's derates aside while it times the slice
set plain $views/wcc_slice_${corner}_plain.lib
write_timing_model -library_name wcc_slice_$corner -cell_name wcc_slice $plain

# The views with the derates: the delays of this corner as SDF, derated as the slice's constraints derate them, read
# back as annotated delays, which write_timing_model keeps. derate_sdf.py holds the factors, so stop if the
# constraints now set others.
set expected [list \
  "set_timing_derate -early 0.95 -cell_delay" "set_timing_derate -late 1.05 -cell_delay" \
  "set_timing_derate -early 0.95 -net_delay" "set_timing_derate -late 1.05 -net_delay" \
  "set_timing_derate -early 0.90 -cell_delay \[get_lib_cells */fakeram_256x128\]" \
  "set_timing_derate -late 1.10 -cell_delay \[get_lib_cells */fakeram_256x128\]" \
  "set_timing_derate -early 1.10 -cell_check \[get_lib_cells */fakeram_256x128\]" \
  "set_timing_derate -late 1.10 -cell_check \[get_lib_cells */fakeram_256x128\]"]
set sdc_file [open constraints/wcc_slice/common.sdc]
set derates [lsearch -all -inline -regexp [split [read $sdc_file] "\n"] {^\s*set_timing_derate}]
close $sdc_file
if {[lmap line $derates {string trim $line}] ne $expected} {
  error "abstract: constraints/wcc_slice/common.sdc sets derates that flow/wcc_slice/derate_sdf.py does not apply:\
    [join $derates {; }]"
}

# A view's setup and hold arcs are single values, but the data delay behind an input pin grows with the slew that
# the top brings to it. So the derated views are written at five input slews, and merge_views.py makes each check
# arc a table over the pin's slew, from none to the top's limit of 320 ps (flow/wcc_top/slice_slew.tcl). Each
# slew's delays are written before any is read back, because write_sdf writes annotated delays as they stand; each
# SDF annotates every delay, so reading one replaces the one before.
set slews {0 40 80 160 320}
set inputs [all_inputs -no_clocks]
foreach slew $slews {
  set_input_transition $slew $inputs
  write_sdf -digits 4 -no_timestamp $views/wcc_slice_${corner}_$slew.sdf
}
# write_sdf writes some arcs of the OA cells twice, and read_sdf finds no arc for the second (STA-0191); the count
# below shows that every delay of the slice is annotated all the same.
suppress_message STA 191
set merge {}
foreach slew $slews {
  set sdf $views/wcc_slice_${corner}_$slew.sdf
  exec python3 flow/wcc_slice/derate_sdf.py $sdf ${sdf}.derated >@ stdout 2>@ stderr
  read_sdf -scene [sta::cmd_scene] ${sdf}.derated
  sta::redirect_string_begin
  report_annotated_delay
  set annotated [sta::redirect_string_end]
  if {![regexp {\n\s+(\d+)\s+(\d+)\s+(\d+)\s*$} [string trimright $annotated] -> total done missing]
      || $missing != 0 || $total == 0} {
    puts $annotated
    error "abstract: not every delay of the slice is annotated from ${sdf}.derated"
  }
  puts "abstract: $done of $total delays annotated from ${sdf}.derated"
  set derated $views/wcc_slice_${corner}_derated_$slew.lib
  write_timing_model -library_name wcc_slice_$corner -cell_name wcc_slice $derated
  lappend merge $slew:$derated
  file delete $sdf ${sdf}.derated
}
exec python3 flow/wcc_slice/merge_views.py $plain $views/wcc_slice_$corner.lib {*}$merge >@ stdout 2>@ stderr
file delete $plain {*}[lmap item $merge { lindex [split $item :] 1 }]
puts "abstract: wrote $views/wcc_slice_$corner.lib"
