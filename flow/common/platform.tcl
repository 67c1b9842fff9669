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
                $kit_dir/lib/NLDM/asap7sc7p5t_[format $group $flavor $tag]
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
