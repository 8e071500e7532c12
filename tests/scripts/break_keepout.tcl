# Slice database with one cell in an SRAM's grid halo

# One standard cell is set 1.08 um above the north edge of an SRAM, inside the 2.0 um band whose rows have no via
# to the straps, so check_floorplan must report it. Run with BREAK_ODB (a good placed database, since
# check_floorplan reads placements) and BREAK_OUT.
read_db $::env(BREAK_ODB)
set block [ord::get_db_block]

# Find an SRAM and a standard cell
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && ![info exists sram]} {
    set sram $inst
  }
  if {[$master getType] eq "CORE" && ![info exists cell]} {
    set cell $inst
  }
}

# Move the cell into the band
set box [$sram getBBox]
set dbu [$block getDbUnitsPerMicron]
$cell setPlacementStatus PLACED
$cell setLocation [expr {[$box xMin] + 5 * $dbu}] [expr {[$box yMax] + round(1.08 * $dbu)}]
puts "break_keepout: [$cell getName] set 1.08 um above [$sram getName]"
write_db $::env(BREAK_OUT)
