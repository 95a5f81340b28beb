# the tree builder's own limits: slew at the sinks, skew that it may not spend on timing, and buffers alone,
# which the macro clock feed in flow/cts.tcl relies on when it walks the tree
lappend clock_tree_options -max_slew $clock_slew -max_skew $clock_skew -no_inverters
