# ==========================================================================
# platform.tcl  ASAP7 views, corners and wire models
# ==========================================================================

set kit_dir      $::env(FLOW_HOME)/platforms/asap7
set vt_flavors   {L R SL}

# Physical views
proc read_physical_views {} {
    global kit_dir vt_flavors macro_names
    read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
    foreach flavor $vt_flavors {
        read_lef $kit_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
    }
    foreach macro $macro_names {
        read_lef $kit_dir/lef/$macro.lef
    }
}

# Timing views
# The kit's clock gates give the falling CLK to GCLK arc the condition
# (ENA) + (!ENA * SE). With scan_en held at 1 in shift mode, OpenSTA then
# passes no clock edge through a gate, so a shift-mode session of the flow
# leaves every register behind a regional gate untimed, while sign-off
# reads the sequential libraries without that condition and times them
# (the shift-mode hold miss on the output FIFO's synchronizers that the
# flow never reported, runs/top_eco_5.rst). A session that sets
# ::icg_arcs_unconditional before sourcing this file reads run-time copies
# of the sequential libraries without that one condition. Function-mode
# sessions, where scan_en is 0 and the enables are free, read the kit's
# files.
proc sequential_view {path} {
    global view_dir
    if {![info exists ::icg_arcs_unconditional] || !$::icg_arcs_unconditional
        || ![string match *_SEQ_* [file tail $path]]} {
        return $path
    }
    set source [open $path]
    set text [read $source]
    close $source
    set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} \
                   $text {\1} text]
    if {$count == 0} {
        error "sequential_view: no clock-gate condition found in $path"
    }
    set copy $view_dir/unconditional_[file tail $path]
    set sink [open $copy w]
    puts -nonewline $sink $text
    close $sink
    puts "sequential_view: $count clock-gate conditions removed in $copy"
    return $copy
}

# The macros ship one typical view, which serves both corners and is
# derated by 10% in the SDC. OpenSTA keeps one library per name, so the
# fast corner reads a renamed run-time copy in view_dir.
suppress_message STA 1212
suppress_message STA 1111
file mkdir $view_dir
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
    foreach flavor {LVT RVT SLVT} {
        foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                       OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                       SEQ_%s_%s_nldm_220123.lib} {
            read_liberty -corner $corner \
                [sequential_view $kit_dir/lib/NLDM/asap7sc7p5t_[format $group $flavor $tag]]
        }
    }
    foreach macro $macro_names {
        set view $kit_dir/lib/NLDM/$macro.lib
        if {$corner eq "fast"} {
            set source [open $view]
            set text [read $source]
            close $source
            set view $view_dir/${macro}_fast.lib
            set copy [open $view w]
            puts -nonewline $copy [regsub "library\\s*\\(\\s*$macro\\s*\\)" $text "library(${macro}_fast)"]
            close $copy
        }
        read_liberty -corner $corner $view
    }
}

# Cells kept out of mapping and repair
# DFFHQx4 has no scan twin, and the scan cells are placed only by the swap.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}

# Wire models
proc set_wire_models {} {
    global kit_dir
    source $kit_dir/setRC.tcl
}
