# ==========================================================================
# scan_shift_netlist.tcl  netlist and block ports from a database
# ==========================================================================

read_db $::env(SCAN_DB)
write_verilog $::env(SCAN_NETLIST)

# Block ports
# Each hard block is written as an empty module, with its buses
# rebuilt from the master's bit terminals.
set out [open $::env(SCAN_BLOCKS) w]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [info exists written([$master getName])]} continue
    set written([$master getName]) 1
    set buses {}
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        set index -1
        regexp {^(.*)\[(\d+)\]$} $name -> name index
        set direction [string tolower [$mterm getIoType]]
        if {[dict exists $buses $name]} {
            set index [expr {max($index, [lindex [dict get $buses $name] 1])}]
        }
        dict set buses $name [list $direction $index]
    }
    puts $out "module [$master getName] ([join [dict keys $buses] {, }]);"
    dict for {name record} $buses {
        lassign $record direction index
        set range [expr {$index >= 0 ? "\[$index:0\] " : ""}]
        puts $out "    $direction $range$name;"
    }
    puts $out "endmodule"
}
close $out
