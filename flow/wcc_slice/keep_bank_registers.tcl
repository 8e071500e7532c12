# Keep bank registers and the egress output register's next beat

# Mark each SRAM bank's own registers, because opt_merge folds equal copies across banks into one
# The banks of a pair take the same request, so the merge left one request register driving two SRAMs. The
# specification gives every bank its own request register (section Write pipeline), and sign-off's rtl check could
# not pair the merged flops with the RTL's registers: it failed on slice run 11's synthesized netlist and passed on
# a synthesis with the bank registers kept (8,836 points).
setattr -set keep 1 {wcc_sram_bank*/t:$dff}
select -list {wcc_sram_bank*/t:$dff}

# Keep the egress output register's next beat as wires of their own
# With the wires free, synthesis merged the output registers' load select (eg_ready, which arrives late from the
# top) into the bank data select beside the banks, and slice run 14's eg_ready paths ran 120 um south and back
# (-64.3 ps at SS). Kept wires bound the logic that synthesis may restructure, so eg_ready meets only the last mux.
setattr -set keep 1 wcc_slice_egress*/w:out_next_data wcc_slice_egress*/w:out_next_strb
setattr -set keep 1 wcc_slice_egress*/w:urgent_if_kept wcc_slice_egress*/w:urgent_if_sent

# Keep each tag entry's next state, so that the reset stays the last gate in front of its register
setattr -set keep 1 wcc_slice_tag*/w:*state_next wcc_slice_tag*/w:*reason_next
