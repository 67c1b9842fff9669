# ==========================================================================
# scan_swap.tcl  replace DFFHQN flops by SDFHx1 in the database
# ==========================================================================

# Set scan_enable_port before sourcing. SI stays open until the chains
# are stitched after global placement.

set block        [ord::get_db_block]
set scan_enable  [[$block findBTerm $scan_enable_port] getNet]
set swapped      0
set scan_area    0.0
set plain_area   0.0
set dbu          [$block getDbUnitsPerMicron]

foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx[0-9]+_(ASAP7_75t_[A-Z]+)$} $master_name -> flavor]} continue
    set scan_master [[ord::get_db] findMaster SDFHx1_$flavor]
    if {$scan_master eq "NULL"} {
        utl::error FLW 101 "no SDFHx1_$flavor for [$inst getName]"
    }

    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    set placed [$inst isPlaced]
    set origin [$inst getOrigin]
    set orient [$inst getOrient]
    set plain_area [expr {$plain_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]

    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    if {$placed} {
        $scan_inst setOrient $orient
        $scan_inst setOrigin {*}$origin
        $scan_inst setPlacementStatus PLACED
    }
    set scan_area [expr {$scan_area + [$scan_master getWidth] * [$scan_master getHeight]}]
    incr swapped
}

set scan_area_added [expr {($scan_area - $plain_area) / double($dbu * $dbu)}]
utl::info FLW 102 [format "scan swap: %d flops to SDFHx1, %.1f um2 added" $swapped $scan_area_added]
