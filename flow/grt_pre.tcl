# PRE_GLOBAL_ROUTE_TCL: the clock trunk keeps M5/M6 (its rule XCT_TRUNK is in the database already).
source $::env(XCT_FLOW_DIR)/xct_geom.tcl
source $::env(XCT_FLOW_DIR)/clock_util.tcl
::xct::trunk_rules
