# ==========================================================================
# check_floorplan.tcl  hold the placed lane to its floorplan and scan
# ==========================================================================

# Run by openroad with PROJECT_ROOT, LANE_BUILD and CHECK_DB set.
source $::env(PROJECT_ROOT)/flow/lane/setup.tcl
if {[catch {open_stage $::env(CHECK_DB)} error]} {
    puts "check_floorplan FAIL: cannot read $::env(CHECK_DB): $error"
    exit 2
}

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set passed 0
set failed 0

proc verdict {ok what} {
    global passed failed
    if {$ok} {
        incr passed
        puts "PASS  $what"
    } else {
        incr failed
        puts "FAIL  $what"
    }
}

proc microns {value} {
    global dbu
    expr {$value / double($dbu)}
}

set die  [$block getDieArea]
set core [$block getCoreArea]

# ------------------------------------------------------------------------
# Flow settings
# ------------------------------------------------------------------------
verdict [expr {$target_utilization == 0.52}] "flow targets 52% utilization ($target_utilization)"
verdict [expr {$aspect_ratio == 1.5}] "flow targets a 3:2 outline ($aspect_ratio)"
verdict [expr {$max_routing_layer eq "M5"}] "flow routes on M1 to M5 ($max_routing_layer)"
verdict [expr {[llength $scan_in_ports] == 4 && [llength $scan_out_ports] == 4}] "flow builds 4 scan chains"

# ------------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------------
set ratio [expr {double([$die dx]) / [$die dy]}]
verdict [expr {abs($ratio - 1.5) <= 0.03}] [format "outline is 3:2 with the long side on the link edge (%.3f)" $ratio]

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {($cell_area + $macro_area) / ([microns [$core dx]] * [microns [$core dy]])}]
verdict [expr {$utilization <= 0.52}] [format "placed utilization at most 52%% (%.1f%%)" [expr {100 * $utilization}]]

# ------------------------------------------------------------------------
# Macros: orientation, edges and keep-outs
# ------------------------------------------------------------------------
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
verdict [expr {[llength $macros] == 3}] "three memories ([llength $macros])"

set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set flush    [expr {int(0.06 * $dbu)}]
foreach inst $macros {
    set name   [$inst getName]
    set box    [$inst getBBox]
    set orient [$inst getOrient]
    set west   [expr {([$box xMin] + [$box xMax]) / 2 < $centre_x}]
    verdict [expr {$west ? $orient eq "MY" : $orient eq "R0"}] "$name pins face the logic ($orient)"

    set gaps [list [expr {[$box xMin] - [$core xMin]}] [expr {[$core xMax] - [$box xMax]}] \
                   [expr {[$box yMin] - [$core yMin]}] [expr {[$core yMax] - [$box yMax]}]]
    set gap  [tcl::mathfunc::min {*}$gaps]
    verdict [expr {$gap >= 0 && $gap <= $flush}] [format "%s inside the core and flush with its edge (%.3f um)" $name [microns $gap]]

    set halo   [expr {int(($macro_halo - 0.01) * $dbu)}]
    set inside 0
    foreach other [$block getInsts] {
        if {[[$other getMaster] isBlock]} continue
        set cell [$other getBBox]
        if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo &&
            [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
            incr inside
        }
    }
    verdict [expr {$inside == 0}] "$name keep-out of $macro_halo um is free of cells ($inside inside)"
}

# ------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------
proc pin_box {bterm} {
    set box ""
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] { set box $shape }
    }
    return $box
}

set wrong_edge {}
set high_layer {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [pin_box $bterm]
    if {$box eq ""} { lappend wrong_edge "$name (unplaced)"; continue }
    set link 0
    foreach pattern $link_pins {
        if {[string match $pattern $name]} { set link 1 }
    }
    set edge [expr {[$box yMax] >= [$die yMax] ? "link" : ([$box yMin] <= [$die yMin] ? "spine" : "side")}]
    if {($link && $edge ne "link") || (!$link && $edge ne "spine")} { lappend wrong_edge "$name ($edge)" }
    if {[[$box getTechLayer] getRoutingLevel] > 5} { lappend high_layer $name }
}
verdict [expr {[llength $wrong_edge] == 0}] "link pins on the link edge, all others on the spine edge [lrange $wrong_edge 0 5]"
verdict [expr {[llength $high_layer] == 0}] "pins at or below M5 [lrange $high_layer 0 5]"

set centre [expr {([$die xMin] + [$die xMax]) / 2}]
foreach name $clock_pins {
    set box [pin_box [$block findBTerm $name]]
    set offset [expr {abs(([$box xMin] + [$box xMax]) / 2 - $centre)}]
    verdict [expr {[$box yMin] <= [$die yMin] && $offset <= 2 * $dbu}] \
        [format "%s at the spine edge centre (%.2f um off)" $name [microns $offset]]
}

# ------------------------------------------------------------------------
# Power grid layers
# ------------------------------------------------------------------------
set grid_layers {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            set layer [$shape getTechLayer]
            if {$layer ne "NULL"} { lappend grid_layers [$layer getName] }
        }
    }
}
set grid_layers [lsort -unique $grid_layers]
verdict [expr {[lsort [lsearch -all -inline -regexp $grid_layers {^M[0-9]$}]] eq {M1 M2 M3 M5}}] "grid straps and rails on M1, M2, M3 and M5 ($grid_layers)"

# ------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------
set port_clock {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        dict lappend port_clock [get_full_name $source] [get_name $clock]
    }
}

# Scan domains
# The stitcher puts the flops of a clock in scan_clock_domain on the chains
# of the clock it names. A clock may join another only with the same period
# and edges, since a chain must not cross between unrelated clocks.
if {![info exists scan_clock_domain]} { set scan_clock_domain {} }

proc scan_domain {clock} {
    global scan_clock_domain
    expr {[dict exists $scan_clock_domain $clock] ? [dict get $scan_clock_domain $clock] : $clock}
}

dict for {joined domain} $scan_clock_domain {
    set from [get_clocks -quiet $joined]
    set to   [get_clocks -quiet $domain]
    set same [expr {$from ne "" && $to ne "" && [get_property $from period] == [get_property $to period] &&
                    [$from waveform] eq [$to waveform]}]
    verdict $same "scan domain $domain takes $joined, a clock of the same period and edges"
}

proc clock_of {inst} {
    global port_clock
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[dict exists $port_clock [$bterm getName]]} { return [dict get $port_clock [$bterm getName]] }
        }
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            foreach pin {CLK A} {
                set input [[$iterm getInst] findITerm $pin]
                if {$input ne "NULL"} { set next [$input getNet]; break }
            }
        }
        set net $next
    }
    return ""
}

# Next scan flop on a net, through buffers and inverters that repair added
proc scan_loads {net} {
    set found {}
    set frontier [list $net]
    while {[llength $frontier]} {
        set net [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found $inst
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend frontier [$out getNet] }
                }
            }
        }
    }
    return $found
}

proc reaches_port {net port} {
    set frontier [list $net]
    while {[llength $frontier]} {
        set net [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} { return 1 }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend frontier [$out getNet] }
                }
            }
        }
    }
    return 0
}

set scan_total 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_total }
}

set chained 0
foreach in_port $scan_in_ports out_port $scan_out_ports {
    set loads  [scan_loads [[$block findBTerm $in_port] getNet]]
    set length  0
    set clocks  {}
    set domains {}
    set last    ""
    while {[llength $loads] == 1 && $length <= $scan_total} {
        set last [lindex $loads 0]
        set clock [clock_of $last]
        lappend clocks {*}$clock
        lappend domains {*}[expr {[llength $clock] ? [lmap name $clock {scan_domain $name}] : "none"}]
        incr length
        set loads [scan_loads [[$last findITerm QN] getNet]]
    }
    incr chained $length
    set clocks  [lsort -unique $clocks]
    set domains [lsort -unique $domains]
    verdict [expr {$length > 0 && [llength $domains] == 1 && $domains ne "none"}] \
        "chain $in_port holds $length flops of one scan domain ($domains: clocks $clocks)"
    set ends_ok [expr {$last ne "" && [reaches_port [[$last findITerm QN] getNet] $out_port]}]
    verdict $ends_ok "chain $in_port ends on $out_port"
    set first_stage 0
    foreach pattern $scan_sync_first {
        if {$last ne "" && [string match $pattern [$last getName]]} { set first_stage 1 }
    }
    verdict [expr {!$first_stage}] "chain $in_port does not end on a synchronizer first stage"
}
verdict [expr {$chained == $scan_total && $scan_total > 0}] "every scan flop is on a chain ($chained of $scan_total)"

# ------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------
if {$failed > 0} {
    puts "check_floorplan FAIL: $failed of [expr {$passed + $failed}] items failed"
    exit 1
}
puts "check_floorplan PASS: $passed of $passed items"
