# Abstract of a routed layout
# The pin check in CI needs only the abstract, which takes no timing or parasitics.
read_db $::env(XCT_IN)
write_abstract_lef -bloat_occupied_layers $::env(XCT_OUT)
puts "abstract.tcl: wrote $::env(XCT_OUT)"
