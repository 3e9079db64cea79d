`verilator_config
// Trace nothing of the locked testbench
tracing_off -file "*/orinoco_qrd_tb.sv"
tracing_off -file "*/orinoco_qrd_tb_runs.svh"
