# Slice power grid

source $::env(WCC_FLOW_LIB)/wcc_flow.tcl

# Connect every supply pin to VDD and VSS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDPE$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDCE$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSSE$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Choose the M5 strap offset so that no strap pair ends over the end of an SRAM's M4 supply pins
# A pair that overlaps a pin by less than a via gets no via there (PDN-0110), and with a fixed offset one pair
# straddled the end of the west column's pins. The offset that keeps every pin end farthest from a pair is taken,
# so each pair over an SRAM lies wholly on its pins and connects.
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set core_left [wcc::um [[[ord::get_db_block] getCoreArea] xMin]]
set pin_ends {}
foreach inst [dict values [wcc::sram_banks]] {
  foreach pin {VDD VSS} {
    set box [[$inst findITerm $pin] getBBox]
    lappend pin_ends [wcc::um [$box xMin]] [wcc::um [$box xMax]]
  }
}
set best_offset 0.0
set best_clearance -1.0
for {set step 0} {$step < 225} {incr step} {
  set offset [expr {$step * 0.024}]
  set clearance 1e9
  foreach end $pin_ends {
    # position of the end within its strap period, from the first strap's left edge
    set start [expr {$core_left + $offset - $strap_width / 2.0}]
    set phase [expr {fmod($end - $start, $strap_pitch)}]
    if {$phase < 0} {
      set phase [expr {$phase + $strap_pitch}]
    }
    set pair [expr {2 * $strap_width + $strap_spacing}]
    set distance [expr {$phase <= $pair ? 0.0 : min($phase - $pair, $strap_pitch - $phase)}]
    set clearance [expr {min($clearance, $distance)}]
  }
  if {$clearance > $best_clearance} {
    set best_clearance $clearance
    set best_offset $offset
  }
}
puts [format "power: M5 strap offset %.3f um keeps every SRAM pin end %.3f um from a strap" $best_offset $best_clearance]

# Build the core grid: M1 and M2 rails, M5 and M6 straps, supply pins on M6
# M7 stays clear, because the top joins the slice on the M6 pins from its own M7 straps.
define_pdn_grid -name slice -voltage_domains CORE -pins M6
add_pdn_stripe -grid slice -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
  -offset $best_offset
add_pdn_stripe -grid slice -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid slice -layers {M1 M2}
add_pdn_connect -grid slice -layers {M2 M5}
add_pdn_connect -grid slice -layers {M5 M6}

# Join each SRAM's M4 supply pins to the M5 straps that cross it
set sram_master [[[lindex [dict values [wcc::sram_banks]] 0] getMaster] getName]
set grid_halo $::env(SRAM_GRID_HALO)
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master \
  -halo [list $grid_halo $grid_halo $grid_halo $grid_halo]
add_pdn_connect -grid sram -layers {M4 M5}
