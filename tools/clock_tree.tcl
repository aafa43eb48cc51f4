# ------------------------------------------------------------------------------
# clock_tree.tcl : tree evened out before timing repair
# ------------------------------------------------------------------------------

repair_clock_tree -no_timing -judge_by skew -max_skew 15
