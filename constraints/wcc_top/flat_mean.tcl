# The distance from the top's port reference register to the mean clock arrival of both levels
#
# Port budgets count from the mean clock arrival at the registers. The top's own timing sees each slice by its view,
# so at_mean_arrival takes the mean of the top's registers alone, while flat timing takes it over the slices'
# registers too, which are seven in eight of all. wcc_flat_mean_offsets adds each slice's registers from the figures
# of its flow (slice_clock.tcl: their count and their mean clock arrival from the slice's clock pin, a corner a line)
# to the arrival of the top's tree at that slice's clock pin, and returns how much later and how much earlier than
# the reference register the mean of both levels lies, for the setup and then for the hold budgets, in the SDC's
# unit, and 0 for the other way. common.sdc widens each budget by the one that makes it stricter, so that the top
# times its ports at least as strictly as flat timing does. Where no view of the slice is loaded (flat timing itself,
# or before the tree) all are 0.

proc wcc_flat_mean_offsets {clock outside} {
  set at [lsearch -exact $outside -reference_pin]
  if {$at < 0 || ![llength [get_lib_cells -quiet */wcc_slice]]} {
    return {0 0 0 0}
  }
  set reference [lindex $outside [expr {$at + 1}]]
  if {![info exists ::wcc_slice_clock]} {
    error "wcc_flat_mean_offsets: no slice clock figures (slice_clock.tcl)"
  }

  # The top's registers, as at_mean_arrival measures them
  lassign [::clock_arrival::measure $clock] name pins means
  set sums {}
  set count [dict size $pins]
  dict for {pin corners} $pins {
    dict for {corner time} $corners {
      dict set sums $corner [expr {([dict exists $sums $corner] ? [dict get $sums $corner] : 0.0) + $time}]
    }
  }

  # Each slice's registers at the arrival of the top's tree at its clock pin
  set slices 0
  foreach cell [get_cells -filter "ref_name == wcc_slice"] {
    set pin [lmap candidate [get_pins -of_objects $cell -filter "direction == input"] {
      if {[string match */clk [get_full_name $candidate]]} { set candidate } else continue
    }]
    if {[llength $pin] != 1} {
      error "wcc_flat_mean_offsets: slice [get_full_name $cell] has no clk pin"
    }
    set arrivals [::clock_arrival::at_vertex [lindex [[lindex $pin 0] vertices] 0] rise 1]
    if {![dict exists $arrivals $name]} {
      error "wcc_flat_mean_offsets: the clock $name does not reach [get_full_name $pin]"
    }
    dict for {corner time} [dict get $arrivals $name] {
      set figures [wcc_slice_clock_figures $corner]
      set registers [dict get $figures registers]
      dict set sums $corner [expr {[dict get $sums $corner] + $registers * ($time + [dict get $figures mean_ps] * 1e-12)}]
    }
    incr slices
    set slice_registers $registers
  }
  if {!$slices} {
    error "wcc_flat_mean_offsets: the Liberty of wcc_slice is loaded but no instance uses it"
  }

  # The reference register's arrival and the distance at each corner
  set reference_arrivals [dict get [::clock_arrival::at_vertex [lindex [$reference vertices] 0] rise 1] $name]
  set offsets {}
  dict for {corner sum} $sums {
    set mean [expr {$sum / ($count + $slices * $slice_registers)}]
    set offset [expr {$mean - [dict get $reference_arrivals $corner]}]
    dict set offsets $corner $offset
    puts [format "wcc_flat_mean_offsets: %s, %d top registers and %d slices of %d, mean of both levels %.1f ps, %+.1f ps from %s" \
      $corner $count $slices $slice_registers [expr {$mean * 1e12}] [expr {$offset * 1e12}] [get_full_name $reference]]
  }

  # With several corners loaded, as in the flow, the setup budgets take the slowest corner's distance and the hold
  # budgets the fastest corner's, since an SDC has one value for every corner; sign-off loads one corner at a time
  set ranked [lsort -real -index 1 [lmap corner [dict keys $offsets] {
    list $corner [dict get [wcc_slice_clock_figures $corner] mean_ps]
  }]]
  set setup [dict get $offsets [lindex $ranked end 0]]
  set hold [dict get $offsets [lindex $ranked 0 0]]
  return [lmap offset [list [expr {max(0.0, $setup)}] [expr {max(0.0, -$setup)}] [expr {max(0.0, $hold)}] \
    [expr {max(0.0, -$hold)}]] { sta::time_sta_ui $offset }]
}

# The slice's figures for a corner of this session: the flow names its corners slow and fast, as the figures do, and a
# session of one corner, such as sign-off's, is known by the library name of the slice's view (wcc_slice_CORNER)
proc wcc_slice_clock_figures {corner} {
  if {[dict exists $::wcc_slice_clock $corner]} {
    return [dict get $::wcc_slice_clock $corner]
  }
  set views [lsort -unique [lmap cell [get_lib_cells */wcc_slice] { lindex [split [get_full_name $cell] /] 0 }]]
  if {[llength $views] == 1 && [regexp {^wcc_slice_(\w+)$} [lindex $views 0] -> view_corner]
      && [dict exists $::wcc_slice_clock $view_corner]} {
    return [dict get $::wcc_slice_clock $view_corner]
  }
  error "wcc_flat_mean_offsets: no slice clock figures for corner $corner (slice views [join $views {, }])"
}
