# Timing after the ECO
# Reads the eco variant's final database and the parasitics that its final report
# extracted.
set eco_stage after
set eco_odb $::env(RESULTS_DIR)/6_final.odb
set eco_spef $::env(RESULTS_DIR)/6_final.spef
source $::env(QRD_FLOW_DIR)/eco_timing.tcl
report_modes
