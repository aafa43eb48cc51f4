# ------------------------------------------------------------------------------
# cts_estimates.tcl : extraction rules for the estimates of the tree
# ------------------------------------------------------------------------------

set_extraction_rules_file $::env(RCX_RULES)
