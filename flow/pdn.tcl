# Power grid
# Rails on M1 and M2, light M5 straps to lift them, and a mesh on M8 and M9
# whose M9 straps are the block's power pins.

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 8.4 -pitch 20.0 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 8.4 -pitch 20.0 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# Space the stacked V5 to V7 cuts 80 nm apart, as the deck's V6 spacing needs.
# Keep each stack to eight rows of cuts, or its M6 pad grows as tall as the M8
# strap and breaks M6.W.2 (640 nm). Eight rows give a 614 nm pad.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.08 0.08} -max_rows 8
# Space the V8 cuts 114 nm apart, or the streamed vias break the deck.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM grid
# The SRAM supply pins run east to west on M4: cross them with M5 straps and
# lift those to the M8 mesh.
define_pdn_grid -name sram -macro -cells fakeram7_64x256 -voltage_domains CORE \
  -halo [list $::env(QRD_MACRO_HALO) $::env(QRD_MACRO_HALO) $::env(QRD_MACRO_HALO) $::env(QRD_MACRO_HALO)]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch {0.08 0.08} -max_rows 8
