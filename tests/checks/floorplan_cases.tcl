# ==========================================================================
# floorplan_cases.tcl  placed lane copies with one floorplan fault
# ==========================================================================

# Run by openroad with CASE_NAME, CASE_GOOD_DB and CASE_DB set.
read_db $::env(CASE_GOOD_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc clock_port {inst} {
    set iterm [$inst findITerm CLK]
    for {set depth 0} {$depth < 20 && $iterm ne "NULL"} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        set bterms [$net getBTerms]
        if {[llength $bterms]} { return [[lindex $bterms 0] getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set iterm [[$driver getInst] findITerm CLK]
        if {$iterm eq "NULL"} { set iterm [[$driver getInst] findITerm A] }
    }
    return ""
}

# Scan flop of a clock whose scan input comes from another scan flop
proc chained_flop {port} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]] || [clock_port $inst] ne $port} continue
        set driver [[[$inst findITerm SI] getNet] getFirstOutput]
        if {$driver ne "NULL" && [string match SDFH* [[[$driver getInst] getMaster] getName]]} { return $inst }
    }
    error "no chained scan flop on $port"
}

# Label memory in the west half, placed MY
proc west_memory {} {
    set core [[ord::get_db_block] getCoreArea]
    foreach inst [[ord::get_db_block] getInsts] {
        set box [$inst getBBox]
        if {[[$inst getMaster] isBlock] && [$box xMin] + [$box xMax] < [$core xMin] + [$core xMax]} { return $inst }
    }
    error "no memory in the west half"
}

switch $::env(CASE_NAME) {
    chain_domain {
        # A cclk flop and an lclk flop trade scan inputs, so each chain runs
        # on into the other clock's chain.
        set cclk_flop  [chained_flop cclk]
        set lclk_flop  [chained_flop lclk]
        set cclk_input [$cclk_flop findITerm SI]
        set lclk_input [$lclk_flop findITerm SI]
        set cclk_net   [$cclk_input getNet]
        set lclk_net   [$lclk_input getNet]
        $cclk_input disconnect
        $lclk_input disconnect
        $cclk_input connect $lclk_net
        $lclk_input connect $cclk_net
        puts "case chain_domain: [$cclk_flop getName] and [$lclk_flop getName] swap scan inputs"
    }
    keep_out {
        # One buffer moves 1 um east of the west memory, on its pin side.
        set box [[west_memory] getBBox]
        foreach inst [$block getInsts] {
            if {[string match BUF* [[$inst getMaster] getName]] && ![$inst isFixed]} break
        }
        $inst setLocation [expr {[$box xMax] + $dbu}] [$box yMin]
        puts "case keep_out: [$inst getName] 1 um east of [[west_memory] getName]"
    }
    orientation {
        # The west memory turns to R0, its pins away from the logic. A FIRM
        # instance refuses a new orientation, so it is released first.
        set memory [west_memory]
        $memory setPlacementStatus PLACED
        $memory setOrient R0
        $memory setPlacementStatus FIRM
        puts "case orientation: [$memory getName] R0"
    }
    pin_side {
        # link_data[5] moves from the link edge to the spine edge.
        set bterm  [$block findBTerm {link_data[5]}]
        set pin    [lindex [$bterm getBPins] 0]
        set shape  [lindex [$pin getBoxes] 0]
        set layer  [$shape getTechLayer]
        set width  [$shape getDX]
        set height [$shape getDY]
        set x      [$shape xMin]
        odb::dbBPin_destroy $pin
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $layer $x 0 [expr {$x + $width}] $height
        $pin setPlacementStatus PLACED
        puts "case pin_side: link_data\[5\] on the spine edge"
    }
    default {
        error "unknown case $::env(CASE_NAME)"
    }
}

write_db $::env(CASE_DB)
