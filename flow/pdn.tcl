# PDN_TCL: the platform's M1/M2 rails, M5/M6 straps, M7, and M8/M9 straps under the bump pads. Macros (M4 supply pins) join through M5 straps over them (macro grid, M4-M5 vias).
# Cut pitches as 'signoff help closing' gives them: M6-M7 0.078, M8-M9 0.114.
source $::env(XCT_FLOW_DIR)/xct_geom.tcl

add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

define_pdn_grid -name {top} -voltage_domains {CORE} -pins {M9}
add_pdn_stripe -grid {top} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {top} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {top} -layer {M5} -width {0.12} -spacing {0.072} -pitch {5.4} -offset {0.300}
add_pdn_stripe -grid {top} -layer {M6} -width {0.288} -spacing {0.096} -pitch {5.4} -offset {0.513}
# M7 pairs every 10.8 um: at 21.6 um the neighbor-line banks in the west corners read 3.04% of drop on VDD (run 11)
add_pdn_stripe -grid {top} -layer {M7} -width {0.544} -spacing {0.192} -pitch {10.8} -offset {2.0}
# M8 horizontal and M9 vertical: 2 um pairs (the layers' widest) every 8 um, so that a 16 um bump pad always lies over straps of
# its own rail. At 16 um the neighbor-line bank in the south-west corner of the 398 x 265 um die read 3.13% of drop on VDD (run 18)
add_pdn_stripe -grid {top} -layer {M8} -width {2.0} -spacing {1.6} -pitch {8.0} -offset {8.0}
add_pdn_stripe -grid {top} -layer {M9} -width {2.0} -spacing {1.6} -pitch {8.0} -offset {8.0}
add_pdn_connect -grid {top} -layers {M1 M2}
add_pdn_connect -grid {top} -layers {M2 M5}
add_pdn_connect -grid {top} -layers {M5 M6}
add_pdn_connect -grid {top} -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid {top} -layers {M7 M8}
add_pdn_connect -grid {top} -layers {M8 M9} -cut_pitch 0.114

# macros: M5 straps over each SRAM reach its M4 supply pins. At an offset of 0.300 the last VDD strap
# overhung the pins' ends by 0.08 um and took no via (PDN-0110); at 0.376 it falls clear of them.
define_pdn_grid -name {sram} -voltage_domains {CORE} -macro -cells {fakeram.*} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid {sram} -layer {M5} -width {0.12} -spacing {0.072} -pitch {2.7} -offset {0.376}
add_pdn_connect -grid {sram} -layers {M4 M5}
add_pdn_connect -grid {sram} -layers {M5 M6}
