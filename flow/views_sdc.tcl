source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/corners.tcl
set mode $::env(MODE)

# port budgets follow the routed tree, so the parasitics come before the constraints
set ::clock_tree_built 1
read_db $::env(IN_DB)
read_spef $::env(SPEF)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

write_sdc $::env(OUT_DIR)/belay_harq_$mode.sdc
puts [format "views: %s constraints, %d clocks, %d inputs, %d outputs" $mode \
          [llength [all_clocks]] [llength [all_inputs]] [llength [all_outputs]]]
