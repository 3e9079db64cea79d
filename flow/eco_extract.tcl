# Extraction for the ECO's repair, in a session of its own
# OpenRCX's extraction changes the wires of the database in memory as the detailed
# router then reads them. Run 009's unchanged routed database, extracted in the
# session and then routed with one net's wire removed, reached 944,592 router
# violations by 30% of the first pass; without the extraction it had 228 there. So
# this session writes the parasitics and exits, and flow/eco.tcl reads them into a
# database that has not been extracted.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set base [file join [file dirname $::env(RESULTS_DIR)] base]
if { [info exists ::env(QRD_ECO_BASE)] && $::env(QRD_ECO_BASE) ne "" } {
  set base $::env(QRD_ECO_BASE)
}
set input $base/6_final.odb
set spef $::env(OBJECTS_DIR)/6_eco_before.spef
if { [info exists ::env(QRD_ECO_EXTRACT_INPUT)] && $::env(QRD_ECO_EXTRACT_INPUT) ne "" } {
  set input $::env(QRD_ECO_EXTRACT_INPUT)
  set spef $::env(QRD_ECO_EXTRACT_SPEF)
}
file delete -force $spef
log_cmd read_db $input
log_cmd source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(QRD_FLOW_DIR)/via_resistance.tcl
define_process_corner -ext_model_index 0 X
log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
file mkdir $::env(OBJECTS_DIR)
log_cmd write_spef $spef
puts "eco: wrote $spef"
