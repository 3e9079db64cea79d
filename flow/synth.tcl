# Synthesis of orinoco_qrd
source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Put the kit's gate in every clock gate wrapper
techmap -map $::env(QRD_FLOW_DIR)/clock_gate_map.v
hierarchy -check -top $::env(DESIGN_NAME)
opt_clean -purge

# Elaborate and flatten
set synth_args [env_var_or_empty SYNTH_ARGS]
synth -top $::env(DESIGN_NAME) -flatten -run :fine {*}$synth_args

# Stop on memories that would become flops by the thousand
json -o $::env(RESULTS_DIR)/mem.json
exec -- $::env(PYTHON_EXE) $::env(SCRIPTS_DIR)/mem_dump.py \
  --max-bits $::env(SYNTH_MEMORY_MAX_BITS) $::env(RESULTS_DIR)/mem.json

# Map to generic gates, without ABC
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args
chformal -remove
delete t:\$print

# Gate the clock of registers that share an enable
# SE is tied low here and joined to scan_en when the scan flops go in.
clockgate -pos ICGx1_ASAP7_75t_L ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(QRD_CLOCKGATE_MIN_FLOPS)

# Name every flop after the register bit it holds
splitnets
yosys rename -wire t:\$_*DFF*
opt -purge

# Map flops to the LVT view alone
set dff_liberty [lsearch -inline -all $::env(LIB_FILES) *SEQ_LVT*]
dfflibmap -liberty $dff_liberty {*}$lib_dont_use_args
opt
setundef -zero

# Map logic to LVT cells
set lvt_args {}
foreach lib $::env(LIB_FILES) {
  if { [string match *_LVT_* $lib] } {
    lappend lvt_args -liberty $lib
  }
}
set abc_args [list -script $abc_script {*}$lvt_args {*}$lib_dont_use_args \
  -constr $::env(OBJECTS_DIR)/abc.constr -D $::env(ABC_CLOCK_PERIOD_IN_PS)]
log_cmd abc {*}$abc_args

# Clean up and tie constants
splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Report and write
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
log_cmd exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
