# POST_FLOORPLAN_TCL: swap each flop that has a scan twin for it (ASAP7 DFFHQNx<n> -> SDFHx<n>, same Vt),
# by odb (the place-and-route tool has no scan commands). SE goes to scan_en now; SI is stitched after the first global
# placement (scan_stitch.tcl). The reset synchronizers (u_core_reset, u_apb_reset) stay non-scan.
source $::env(XCT_FLOW_DIR)/xct_geom.tcl

proc ::xct::port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "scan_swap.tcl: no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc ::xct::scan_swap {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set se_net [::xct::port_net $block scan_en]
    set keep_plain {^(u_core_reset|u_apb_reset)\.}
    set swapped 0; set kept 0; set plain {}
    foreach inst [$block getInsts] {
        set mname [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} $mname -> drive vt]} {
            if {[regexp {^(DFF|ASYNC_DFF|DHL|DLL)} $mname] && ![regexp $keep_plain [::xct::plain [$inst getName]]]} { lappend plain [$inst getName] }
            continue
        }
        if {[regexp $keep_plain [::xct::plain [$inst getName]]]} { incr kept; continue }
        # flops in LVT: the scan twin is taken in LVT whatever Vt a repair gave the flop
        set new_master [$db findMaster "SDFHx${drive}_ASAP7_75t_L"]
        if {$new_master eq "NULL"} { error "scan_swap.tcl: no SDFHx${drive}_ASAP7_75t_L" }
        set name [$inst getName]
        set conns {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![::xct::is_supply $iterm]} { lappend conns [[$iterm getMTerm] getName] $net }
        }
        lassign [$inst getLocation] x y
        set orient [$inst getOrient]
        set status [$inst getPlacementStatus]
        set group [$inst getGroup]
        set region [$inst getRegion]
        odb::dbInst_destroy $inst
        set new [odb::dbInst_create $block $new_master $name]
        foreach {pin net} $conns { [$new findITerm $pin] connect $net }
        [$new findITerm SE] connect $se_net
        $new setOrient $orient
        $new setLocation $x $y
        if {$status ne "NONE"} { $new setPlacementStatus $status }
        if {$group ne "NULL"} { $group addInst $new }
        incr swapped
    }
    # open the inferred clock gates in shift mode
    # Synthesis ties their test enable low, which would keep the clock off the flops behind them while shifting.
    set opened 0
    set ties {}
    foreach inst [$block getInsts] {
        if {![string match "ICG*" [[$inst getMaster] getName]]} { continue }
        set se [$inst findITerm SE]
        set net [$se getNet]
        if {$net eq "NULL" || $net eq $se_net} { continue }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq "" || ![string match "TIELO*" [[$driver getMaster] getName]]} { continue }
        $se disconnect
        $se connect $se_net
        if {[llength [$net getITerms]] == 1} { lappend ties $driver $net }
        incr opened
    }
    foreach {tie net} $ties {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
    }
    puts "scan_swap.tcl: $opened inferred clock gates take their test enable from scan_en"

    global_connect
    puts "scan_swap.tcl: $swapped flops became scan flops, $kept synchronizer flops stay plain"
    if {[llength $plain]} {
        puts "scan_swap.tcl: WARNING [llength $plain] other flops have no scan twin, e.g. [lrange $plain 0 4]"
    }
}
::xct::scan_swap
