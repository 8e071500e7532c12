# Slice constraints for the implementation flow

set clk_period 1000

# The flow reads a copy of this file from its results folder, so the common file is found through WCC_SDC_DIR.
if {[info exists ::env(WCC_SDC_DIR)]} {
  set sdc_dir $::env(WCC_SDC_DIR)
} else {
  set sdc_dir [file dirname [file normalize [info script]]]
}
source [file join $sdc_dir common.sdc]

# Give the static test inputs ten cycles
# The scan enable and the mode inputs are left free here, so that shift paths get hold repair, but they change only
# under reset or between shift cycles at 10000 ps. Without this the flow would rebuild the scan enable tree for 1000 ps.
set_multicycle_path 10 -setup -from [get_ports {tst_scan_en tst_scan_mode tst_mbist_mode}]
set_multicycle_path 9 -hold -from [get_ports {tst_scan_en tst_scan_mode tst_mbist_mode}]

# Keep 40 ps of setup slack on paths through the SRAM pins
# The SRAM views are abstract, so the flow aims 40 ps inside sign-off on these paths. A capture at an SRAM clock pin
# takes 70 ps of uncertainty in place of 30. A launch from the SRAM takes its read delay derated to 1.29 of 218 ps
# (281 ps) in place of 1.10 (240 ps).
set sram_clock_pins {}
foreach sram [get_cells -hierarchical -filter "ref_name == fakeram_256x128"] {
  lappend sram_clock_pins [get_pins [get_full_name $sram]/clk]
}
set_clock_uncertainty -setup 70 $sram_clock_pins
set_timing_derate -late 1.29 -cell_delay [get_lib_cells */fakeram_256x128]
