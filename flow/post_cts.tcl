# Constraints after the clock tree
# With the tree built, the port budgets take their reference register from the
# SDC again, so the SDC is read anew before timing repair.
set ::clock_tree_built 1
read_sdc $::env(QRD_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
