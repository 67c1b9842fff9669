# ==========================================================================
# scan_stitch.tcl  stitch placed scan flops into chains by location
# ==========================================================================

# Set scan_in_ports, scan_out_ports (one chain each) and scan_sync_first
# (patterns of synchronizer first stages), and read the function SDC. A
# level may set scan_clock_domain, a dict from clock to the domain whose
# chains it joins.

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]

# Clock of each port
if {![info exists scan_clock_domain]} { set scan_clock_domain {} }
set port_clock {}
foreach clock [all_clocks] {
    set domain [get_name $clock]
    if {[dict exists $scan_clock_domain $domain]} { set domain [dict get $scan_clock_domain $domain] }
    foreach source [get_property $clock sources] {
        dict lappend port_clock [get_full_name $source] $domain
    }
}

# Port at the root of a clock pin, through buffers, gates and muxes
proc clock_root {iterm} {
    for {set depth 0} {$depth < 20} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
        }
        if {$driver eq ""} { return "" }
        set iterm ""
        foreach pin {CLK A} {
            set found [$driver findITerm $pin]
            if {$found ne "NULL"} { set iterm $found; break }
        }
        if {$iterm eq ""} { return "" }
    }
    return ""
}

# Flops and their clocks
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set name   [$inst getName]
    set root   [clock_root [$inst findITerm CLK]]
    if {![dict exists $port_clock $root] || [llength [dict get $port_clock $root]] != 1} {
        utl::error FLW 111 "scan flop $name is clocked from '$root', which carries no single clock"
    }
    set box [$inst getBBox]
    dict set flops $name [list [dict get $port_clock $root] \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Flop driven by a flop's output through at most two gates
proc next_flop {inst} {
    set frontier [list [[$inst findITerm QN] getNet]]
    for {set depth 0} {$depth < 3} {incr depth} {
        set flops_found {}
        set nets_found  {}
        foreach net $frontier {
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set load [$iterm getInst]
                if {[string match SDFH* [[$load getMaster] getName]]} {
                    if {[[$iterm getMTerm] getName] eq "D"} { lappend flops_found $load }
                    continue
                }
                foreach out [$load getITerms] {
                    if {[$out isOutputSignal]} { lappend nets_found [$out getNet] }
                }
            }
        }
        if {[llength $flops_found] == 1} { return [lindex $flops_found 0] }
        if {[llength $flops_found] > 1} { return "" }
        set frontier $nets_found
    }
    return ""
}

# Synchronizer pairs
# A first stage is followed in its chain by its own second stage, so that
# it drives nothing new and never ends a chain.
set partner {}
foreach name [dict keys $flops] {
    set first 0
    foreach pattern $scan_sync_first {
        if {[string match $pattern $name]} { set first 1 }
    }
    if {!$first} continue
    set second [next_flop [$block findInst $name]]
    if {$second eq ""} {
        utl::error FLW 112 "synchronizer stage $name has no single next flop"
    }
    dict set partner $name [$second getName]
}
set followers [dict values $partner]

# Units in each domain
set domains {}
dict for {name record} $flops {
    if {$name in $followers} continue
    lassign $record clock x y
    set members [list $name]
    if {[dict exists $partner $name]} { lappend members [dict get $partner $name] }
    dict lappend domains $clock [list $x $y $members]
}

# Chains per domain
# Each domain gets at least one chain, the rest go by flop count.
set chain_count [llength $scan_in_ports]
if {[dict size $domains] > $chain_count} {
    utl::error FLW 113 "[dict size $domains] clock domains for $chain_count chains"
}
set shares {}
dict for {clock units} $domains {
    set size 0
    foreach unit $units { incr size [llength [lindex $unit 2]] }
    dict set sizes $clock $size
    dict set shares $clock 1
}
for {set given [dict size $domains]} {$given < $chain_count} {incr given} {
    set best ""
    dict for {clock size} $sizes {
        set load [expr {double($size) / [dict get $shares $clock]}]
        if {$best eq "" || $load > $best_load} { set best $clock; set best_load $load }
    }
    dict incr shares $best
}

# Chain order
# Each domain is cut into vertical strips of equal flop count, and each
# strip is walked in bands from the spine edge, alternating direction.
set band_height 5.4
set chains {}
dict for {clock units} $domains {
    set strips [dict get $shares $clock]
    set units  [lsort -real -index 0 $units]
    set size   [dict get $sizes $clock]
    set strip  {}
    set count  0
    set index  0
    foreach unit $units {
        lappend strip $unit
        incr count [llength [lindex $unit 2]]
        if {$count >= ($index + 1) * double($size) / $strips && $index < $strips - 1} {
            lappend chains [list $clock $strip]
            set strip {}
            incr index
        }
    }
    if {[llength $strip]} { lappend chains [list $clock $strip] }
}

set ordered {}
foreach chain $chains {
    lassign $chain clock strip
    set keyed {}
    foreach unit $strip {
        lassign $unit x y members
        set band [expr {int(floor($y / $band_height))}]
        lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $members]
    }
    set flop_list {}
    foreach unit [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
        lappend flop_list {*}[lindex $unit 2]
    }
    lappend ordered [list $clock $flop_list]
}

# Port order
# Chains go to the ports by clock name, and within a clock from west to
# east by the place of their first flop, so the SDC knows each port's clock.
set ordered [lsort -dictionary -index 1 [lsort -real -index 0 [lmap chain $ordered {
    list [lindex [dict get $flops [lindex $chain 1 0]] 1] {*}$chain
}]]]

# Stitching
proc output_net {block inst} {
    set iterm [$inst findITerm QN]
    set net   [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

foreach chain $ordered in_port $scan_in_ports out_port $scan_out_ports {
    lassign $chain x clock flop_list
    set source [[$block findBTerm $in_port] getNet]
    foreach name $flop_list {
        set inst [$block findInst $name]
        [$inst findITerm SI] connect $source
        set source [output_net $block $inst]
    }

    # The port keeps its output buffer, whose input moves from the
    # synthesis tie to the chain. A tie left with no load goes with its net.
    set port     [$block findBTerm $out_port]
    set port_net [$port getNet]
    set buffer   ""
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set buffer [$iterm getInst]
        }
    }
    if {$buffer ne ""} {
        set input   [$buffer findITerm A]
        set old_net [$input getNet]
        $input disconnect
        $input connect $source
    } else {
        set old_net $port_net
        $port disconnect
        $port connect $source
    }
    if {[llength [$old_net getBTerms]] == 0} {
        set loads   0
        set drivers {}
        foreach iterm [$old_net getITerms] {
            if {[$iterm isInputSignal]} { incr loads } else { lappend drivers [$iterm getInst] }
        }
        if {$loads == 0} {
            foreach driver $drivers {
                if {[string match TIE* [[$driver getMaster] getName]]} { odb::dbInst_destroy $driver }
            }
            odb::dbNet_destroy $old_net
        }
    }
    utl::info FLW 114 [format "scan chain %s: %d flops of %s, %s to %s" \
        [lsearch -exact $scan_in_ports $in_port] [llength $flop_list] $clock $in_port $out_port]
}
