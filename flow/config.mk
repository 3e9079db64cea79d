# orinoco_qrd flow settings

export PLATFORM         = asap7
export DESIGN_NAME      = orinoco_qrd
export DESIGN_NICKNAME  = orinoco_qrd

PROJECT_DIR            := $(abspath $(dir $(DESIGN_CONFIG))/..)
export QRD_FLOW_DIR     = $(PROJECT_DIR)/flow

# Sources
# rtl/fakeram7_64x256.sv is the simulation model, so synthesis takes the
# platform's black box instead.
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES   ?= $(filter-out %/fakeram7_64x256.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export SDC_FILE         = $(PROJECT_DIR)/constraints/orinoco_qrd.sdc
export QRD_SDC_FILE     = $(SDC_FILE)
export QRD_SDC_MODE     = flow

# Libraries
export CORNER           = WC
export ASAP7_USE_VT     = LVT SLVT
export ADDITIONAL_LEFS  = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS  = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# Synthesis
# The stock adder map and ABC inside synth give slow multipliers on this kit, so
# both are off and the flow's own ABC pass maps for delay at the target period.
export SYNTH_SCRIPT     = $(QRD_FLOW_DIR)/synth.tcl
# The slang frontend gives every instance its own copy of a module, so the clock
# gate wrapper is read as a black box and replaced by the kit's cell.
export SYNTH_BLACKBOXES = clock_gate
export SYNTH_ARGS       = -noabc
export ADDER_MAP_FILE   =
export ABC_AREA         = 0
export ABC_CLOCK_PERIOD_IN_PS = 941
export QRD_CLOCKGATE_MIN_FLOPS = 16

# Floorplan
# Core 1.3:1 at 54% from the frozen scan netlist: 11,213 um2 of cells and 9,337
# um2 of SRAM give 38,056 um2, which is 222.426 x 171.18 um on the site grid.
export DIE_AREA        ?= 0 0 224.586 173.34
export CORE_AREA       ?= 1.08 1.08 223.506 172.26
export PRE_FLOORPLAN_TCL   = $(QRD_FLOW_DIR)/pre_floorplan.tcl
export POST_FLOORPLAN_TCL  = $(QRD_FLOW_DIR)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(QRD_FLOW_DIR)/macro_place.tcl
export QRD_MACRO_HALO   = 2
export MACRO_ROWS_HALO_X = $(QRD_MACRO_HALO)
export MACRO_ROWS_HALO_Y = $(QRD_MACRO_HALO)
export PDN_TCL          = $(QRD_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL     = $(QRD_FLOW_DIR)/check_supply.tcl

# Pins
export PRE_IO_PLACEMENT_TCL = $(QRD_FLOW_DIR)/pin_place.tcl
export IO_PLACER_H      = M4
export IO_PLACER_V      = M5

# Global placement
export PLACE_DENSITY    = 0.55
export GPL_TIMING_DRIVEN     = 1
# Routability mode is off. Its congestion estimate read 1.47 on release 1.0's
# placement, which then routed with no global-route overflow, and it never reached
# its target. Release 1.0 kept the placement from the start of that mode only because
# the placer reverted to it on a divergence. With the SRAM clock gates added, the mode
# ran 42 rounds of cell inflation instead, which spread gated register groups across
# the die and raised wire length from 438,000 to 732,000 um.
export GPL_ROUTABILITY_DRIVEN = 0

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Scan chains
export PRE_RESIZE_TCL   = $(QRD_FLOW_DIR)/scan_stitch.tcl

# Corners after global placement
# Resizing, the tree and routing repair setup at SS and hold at SS and FF.
# flow.mk sets QRD_LATE_STAGES for those stages alone, so that global placement
# keeps the single SS corner.
ifeq ($(QRD_LATE_STAGES),1)
export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
endif

# Repair margins
# 15 ps of hold margin covers the gap between the flow's estimated parasitics
# and extracted ones at FF (about 6 ps) and the few ps more that flat sign-off
# timing reads on short scan paths.
export HOLD_SLACK_MARGIN  = 15
# Routed slews came out up to 2.5% above the placement estimate (0.328 ns against
# 0.32 on a BUFx10 net of 92 loads in run 008), so design repair aims 10% lower.
export SLEW_MARGIN        = 10
export CAP_MARGIN         = 10

# Global routing
# The repair on global-route parasitics took 24 minutes here, and the incremental
# reroute after it did not end within 30 minutes, so it is skipped. The repair after
# the tree leaves margin, and the ECO stage fixes the last misses on the routed
# database with extracted parasitics.
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(QRD_FLOW_DIR)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(QRD_FLOW_DIR)/post_global_route.tcl

# Clock tree
# The tree buffers are SLVT, which the SLVT share allows for clock cells. The
# flow's own repair would run before post_cts.tcl balances the groups, so it is
# skipped, and post_cts.tcl repairs setup and hold on the balanced, propagated tree.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL      = $(QRD_FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL     = $(QRD_FLOW_DIR)/post_cts.tcl
export CTS_BUF_LIST     = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
# The SRAM groups are aimed 15 ps ahead of the latest register group at SS, as
# post_cts.tcl estimates it from the placement. Their inputs had 182 ps of setup
# slack or more, but at 60 ps an SRAM too early to be delayed took the skew over all
# clock pins to 90 ps at SS, past the 80 ps that check_clocks.tcl allows. With 45 ps
# and the branch buffers beside the SRAM pins, run 009's placement gave SRAM pins at
# 257.6 to 271.4 ps with global-route parasitics, registers at 292.6 to 349.7 ps:
# 92 ps of skew, of which the registers alone make 57. Aimed 30 ps later, the SRAMs
# fall within the registers' spread.
# The groups are measured at the SRAM clock pins, behind the SRAM clock gates. A gate's
# enable is checked at its clock pin, which runs about 30 ps ahead of the SRAM pin at SS,
# so the advance also comes out of the enable's setup slack, of which the gates kept 143.5
# to 318.9 ps after the tree (run 017). The advance stays at 15 ps for the SRAM inputs'
# hold at FF, which it was set for.
export QRD_SRAM_CLOCK_ADVANCE = 15

# Final report
export PRE_FINAL_REPORT_TCL = $(QRD_FLOW_DIR)/pre_final.tcl
