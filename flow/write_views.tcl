# Hand-off views
# Run in openroad with QRD_ODB, QRD_SPEF and QRD_VIEWS set. Without QRD_CORNER it writes
# the LEF abstract and the functional SDC, then starts one session for each corner,
# because with several corners loaded the fast timing model takes slow delays.

set script [file normalize [info script]]
foreach name {QRD_ODB QRD_SPEF QRD_VIEWS FLOW_HOME} {
  if { ![info exists ::env($name)] } {
    error "write_views: set $name"
  }
}
foreach name {QRD_ODB QRD_SPEF} {
  if { ![file isfile $::env($name)] } {
    error "write_views: no file $::env($name)"
  }
}
file mkdir $::env(QRD_VIEWS)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

if { ![info exists ::env(QRD_CORNER)] } {
  read_db $::env(QRD_ODB)

  # Write the abstract
  write_abstract_lef -bloat_occupied_layers $::env(QRD_VIEWS)/orinoco_qrd.lef
  puts "write_views: orinoco_qrd.lef"

  # Start a session for each corner
  foreach corner {SS FF} {
    set ::env(QRD_CORNER) $corner
    set threads [expr { [info exists ::env(QRD_THREADS)] ? $::env(QRD_THREADS) : 1 }]
    exec openroad -no_init -no_splash -exit -threads $threads $script >@ stdout 2>@ stderr
  }
  exit 0
}

# Load the corner's views
set corner $::env(QRD_CORNER)
read_db $::env(QRD_ODB)
set used {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> suffix] } {
    dict set used [dict get {SL SLVT L LVT R RVT} $suffix] 1
  }
}
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach vt [dict keys $used] {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram7_64x256.lib

# Read the functional constraints and the parasitics
set ::env(QRD_SDC_MODE) func
set ::env(QRD_TIMING_MODEL) 1
set ::clock_tree_built 1
read_sdc [file join [file dirname $script] .. constraints orinoco_qrd.sdc]
read_spef $::env(QRD_SPEF)

# Write the constraints once, from the slow session
if { $corner eq "SS" } {
  write_sdc -no_timestamp $::env(QRD_VIEWS)/orinoco_qrd_func.sdc
  puts "write_views: orinoco_qrd_func.sdc"
}

# Write the timing model
write_timing_model -library_name orinoco_qrd_$corner -cell_name orinoco_qrd \
  $::env(QRD_VIEWS)/orinoco_qrd_$corner.lib
puts "write_views: orinoco_qrd_$corner.lib"
