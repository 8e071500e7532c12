# Keep reset copies

# Mark the reset pipeline's registers, because opt_merge folds the equal copies into one
# In top run 14's synthesis the 14 reset flops became 4, so one second-stage flop fed all three parts of the strip
# and one flop every slice, and sign-off's rtl check could pair none of the registers that the merged flops reset.
setattr -set keep 1 {wcc_reset_ctrl*/t:$dff}
select -list {wcc_reset_ctrl*/t:$dff}
