# ==========================================================================
# trunk_table.tcl  trunk plan table from the routed top
# ==========================================================================

set step     $::env(TRUNK_TABLE_STEP)
set data_dir $::env(TRUNK_TABLE_DIR)
set project_root [file dirname [file dirname [file normalize [info script]]]]

proc fail {message} {
  puts "trunk_table FAIL: $message"
  exit 1
}

proc save {name values} {
  set file [open $::data_dir/$name w]
  dict for {key value} $values { puts $file [list dict set reading $key $value] }
  close $file
}

proc read_cell_views {corner} {
  set kit_dir $::env(FLOW_HOME)/platforms/asap7
  suppress_msg 1212
  foreach flavor {LVT RVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib} {
      read_liberty $kit_dir/lib/NLDM/asap7sc7p5t_[format $group $flavor $corner]
    }
  }
  foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
    read_liberty $kit_dir/lib/NLDM/$macro.lib
  }
}

# Latency in ps of cclk at a pin for one transition, late (max) or early
# (min), derates included, or nothing where cclk does not arrive
proc latency {pin transition side} {
  set found ""
  dict for {key seconds} [::clock_arrival::edges [lindex [$pin vertices] 0] $transition $side] {
    lassign $key clock corner edge
    if {$clock ne "cclk" || $edge ne $transition} continue
    set value [sta::time_sta_ui $seconds]
    if {$found eq "" || ($side eq "max" ? $value > $found : $value < $found)} { set found $value }
  }
  return $found
}

# The clocks stay ideal while the constraints are read, so each port
# reference takes the clock edge instead of the mean register arrival. That
# spares a search of every register for each of the port groups and moves
# no clock arrival.
proc read_constraints {root} {
  uplevel #0 [list read_sdc $root/constraints/crevasse_hca.func.sdc]
  set_propagated_clock [all_clocks]
}

# Each timing session loads one corner, because with several corners
# loaded the latency through a clock gate mixes them. SS is read late and
# FF early.
if {$step ni {top flat write}} { fail "step '$step' is none of top, flat and write" }
set corner [expr {[info exists ::env(TRUNK_TABLE_CORNER)] ? $::env(TRUNK_TABLE_CORNER) : ""}]
set side   [expr {$corner eq "SS" ? "max" : "min"}]
if {$step ne "write" && $corner ni {SS FF}} { fail "corner '$corner' is neither SS nor FF" }

# Trunk names in table order: the ten gated trunks, then the always-on ones
set trunk_names {lane0 lane1 lane2 lane3 lane4 lane5 lane6 lane7 merge buffer
                 aon0 aon1 aon2 aon3 aon4 aon5 aon6 aon7 aon_top}

# ==========================================================================
# Top database
# ==========================================================================
if {$step eq "top"} {
  set odb   $::env(TRUNK_TABLE_ODB)
  set spef  $::env(TRUNK_TABLE_SPEF)
  set views $::env(TRUNK_TABLE_LANE_VIEWS)
  set lane_view [dict get {SS hca_lane_slow.lib FF hca_lane_fast.lib} $corner]
  foreach path [list $odb $spef $views/$lane_view] {
    if {![file readable $path]} { fail "missing $path" }
  }

  read_cell_views $corner
  read_liberty $views/$lane_view
  read_db $odb
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  source $project_root/flow/top/trunk_shapes.tcl

  # ------------------------------------------------------------------------
  # Trunk ends
  # ------------------------------------------------------------------------
  # Lane trunks end on the lanes' two clock pins, and the merge, buffer and
  # always-on trunks on the buffers where their own trees start.
  set ends {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "hca_lane"} continue
    if {![regexp {^u_lane([0-7])$} [$inst getName] -> number]} { fail "lane instance [$inst getName]" }
    dict set ends lane$number [$inst findITerm cclk]
    dict set ends aon$number  [$inst findITerm cclk_aon]
  }
  foreach {name end_name} {merge merge_trunk_end buffer buffer_trunk_end aon_top aon_top_tree} {
    set inst [$block findInst $end_name]
    if {$inst eq "NULL"} { fail "no $end_name instance, so the $name trunk is missing" }
    dict set ends $name [$inst findITerm A]
  }
  foreach name $trunk_names {
    if {![dict exists $ends $name]} { fail "no end pin for trunk $name" }
  }

  set root_nets {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend root_nets [[$inst findITerm CLK] getNet]
    }
  }
  set root_nets [lsort -unique $root_nets]
  if {[llength $root_nets] != 1} { fail "the clock gates hang on [llength $root_nets] nets, not on one root" }
  set root_net [lindex $root_nets 0]

  # ------------------------------------------------------------------------
  # Trunks, traced back from their ends
  # ------------------------------------------------------------------------
  # A trunk's head is its gate, or for an always-on trunk the buffer on the
  # root net, and every cell between the head and the end is a repeater.
  proc trace {end} {
    set net [$end getNet]
    set nets {}
    set repeaters {}
    for {set depth 0} {$depth < 60} {incr depth} {
      if {$net eq "NULL"} { return -code error "[[$end getInst] getName] is unconnected" }
      set nets [linsert $nets 0 $net]
      set driver "NULL"
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
      }
      if {$driver eq "NULL"} { return -code error "[$net getName] has no driver" }
      set inst [$driver getInst]
      if {[string match ICG* [[$inst getMaster] getName]]} { return [list $inst $repeaters $nets] }
      set input [$inst findITerm A]
      if {$input eq "NULL"} { return -code error "[$inst getName] is neither a gate nor a buffer" }
      if {[$input getNet] eq $::root_net} { return [list $inst $repeaters $nets] }
      set repeaters [linsert $repeaters 0 $inst]
      set net [$input getNet]
    }
    return -code error "no head within 60 cells of [[$end getInst] getName]"
  }

  # ------------------------------------------------------------------------
  # Wire on the trunk path
  # ------------------------------------------------------------------------
  proc add_layers {sum layers} {
    dict for {layer length} $layers {
      dict set sum $layer [expr {[dict exists $sum $layer] ? [dict get $sum $layer] + $length : $length}]
    }
    return $sum
  }

  proc wire_total {layers} {
    set total 0.0
    dict for {layer length} $layers { set total [expr {$total + $length}] }
    return $total
  }

  # The path of a net runs from its driver to the load that carries the
  # trunk on. It is found on the routed boxes, because the router joins
  # other loads (the scan clock taps of the always-on twins) anywhere along
  # the wire. Wire boxes, vias and the two pins are conductors, joined where
  # their boxes touch on one layer, and the path is the shortest chain of
  # wire between the pins. It returns the wire on the path and the wire
  # off it, each in um by layer.
  proc path_wire {net driver load} {
    set conductors {}
    set vias {}
    foreach shape [net_shapes $net] {
      lassign $shape layer x1 y1 x2 y2 kind number
      if {$kind eq "wire"} {
        set length [expr {max($x2 - $x1, $y2 - $y1) / double($::dbu)}]
        lappend conductors [list $layer $length [list [list $layer $x1 $y1 $x2 $y2]]]
      } else {
        dict lappend vias $number [list $layer $x1 $y1 $x2 $y2]
      }
    }
    dict for {number boxes} $vias { lappend conductors [list via 0.0 $boxes] }
    foreach iterm [list $driver $load] {
      set boxes {}
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        lappend boxes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
      if {[llength $boxes] == 0} {
        return -code error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no pin shape"
      }
      lappend conductors [list pin 0.0 $boxes]
    }
    set count  [llength $conductors]
    set source [expr {$count - 2}]
    set target [expr {$count - 1}]

    # touching boxes, swept along x on each layer
    set layer_boxes {}
    for {set index 0} {$index < $count} {incr index} {
      set neighbours($index) {}
      foreach box [lindex $conductors $index 2] {
        dict lappend layer_boxes [lindex $box 0] [list $index {*}[lrange $box 1 4]]
      }
    }
    dict for {layer boxes} $layer_boxes {
      set boxes [lsort -integer -index 1 $boxes]
      set total [llength $boxes]
      for {set i 0} {$i < $total} {incr i} {
        lassign [lindex $boxes $i] a ax1 ay1 ax2 ay2
        for {set j [expr {$i + 1}]} {$j < $total} {incr j} {
          lassign [lindex $boxes $j] b bx1 by1 bx2 by2
          if {$bx1 > $ax2} break
          if {$a != $b && $by1 <= $ay2 && $ay1 <= $by2} {
            lappend neighbours($a) $b
            lappend neighbours($b) $a
          }
        }
      }
    }

    # shortest wire from driver to load
    set distance($source) 0.0
    set open [dict create $source 0.0]
    while {[dict size $open] > 0} {
      set node ""
      dict for {candidate value} $open {
        if {$node eq "" || $value < $nearest} {
          set node $candidate
          set nearest $value
        }
      }
      dict unset open $node
      set settled($node) 1
      if {$node == $target} break
      foreach next $neighbours($node) {
        if {[info exists settled($next)]} continue
        set value [expr {$nearest + [lindex $conductors $next 1]}]
        if {![info exists distance($next)] || $value < $distance($next)} {
          set distance($next) $value
          set previous($next) $node
          dict set open $next $value
        }
      }
    }
    if {![info exists settled($target)]} {
      return -code error "no routed path from [[$driver getInst] getName] to\
        [[$load getInst] getName]/[[$load getMTerm] getName] on [$net getName]"
    }

    for {set node $previous($target)} {$node != $source} {set node $previous($node)} { set path($node) 1 }
    set on_path {}
    set off_path {}
    for {set index 0} {$index < $count} {incr index} {
      lassign [lindex $conductors $index] layer length
      if {$layer in {via pin}} continue
      if {[info exists path($index)]} {
        set on_path [add_layers $on_path [list $layer $length]]
      } else {
        set off_path [add_layers $off_path [list $layer $length]]
      }
    }
    return [list $on_path $off_path]
  }

  # A drawn trunk has every net routed on the trunk_wide rule, with at
  # least min_share of its path on M6 and M7. The rest of the path is the
  # connections to the cell pins, 0.3% to 3.9% on the first drawn top.
  # Branch wire to other loads is listed in the table and held to no share.
  set min_share 0.90
  set problems {}
  set trunks {}
  foreach name $trunk_names {
    if {[catch {trace [dict get $ends $name]} traced]} {
      lappend problems "$name: $traced"
      continue
    }
    lassign $traced head repeaters nets
    set gated [string match ICG* [[$head getMaster] getName]]
    if {$gated != ![string match aon* $name]} {
      lappend problems "$name: the trunk starts at [$head getName], [expr {$gated ? "a gate" : "no gate"}]"
      continue
    }
    set carriers [concat [lmap repeater $repeaters { $repeater findITerm A }] [list [dict get $ends $name]]]
    set layers {}
    set branch 0.0
    set branches {}
    foreach net $nets carrier $carriers {
      if {[$net getWire] eq "NULL"} {
        lappend problems "$name: net [$net getName] has no routed wire"
        continue
      }
      set rule [$net getNonDefaultRule]
      if {$rule eq "NULL" || [$rule getName] ne "trunk_wide"} {
        lappend problems "$name: net [$net getName] is not on the trunk_wide rule"
      }
      set driver "NULL"
      set others {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        } elseif {$iterm ne $carrier} {
          lappend others [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
      }
      foreach bterm [$net getBTerms] { lappend others [$bterm getName] }
      if {[catch {path_wire $net $driver $carrier} wire]} {
        lappend problems "$name: $wire"
        continue
      }
      lassign $wire on_path off_path
      set layers [add_layers $layers $on_path]
      set off_path [wire_total $off_path]
      set branch [expr {$branch + $off_path}]
      if {[llength $others] > 0} {
        lappend branches [list [$net getName] [lsort $others] $off_path]
      }
    }
    set length [wire_total $layers]
    set upper 0.0
    foreach layer {M6 M7} {
      if {[dict exists $layers $layer]} { set upper [expr {$upper + [dict get $layers $layer]}] }
    }
    puts [format "trunk_table: %-8s path %7.1f um, %5.1f%% on M6 and M7, branch %6.1f um" \
      $name $length [expr {100 * $upper / max($length, 1e-9)}] $branch]
    foreach item $branches {
      lassign $item net_name others off_path
      puts [format "trunk_table: %-8s   %.1f um off the path on %s to %s" $name $off_path $net_name [join $others ", "]]
    }
    if {$length > 0 && $upper < $min_share * $length} {
      lappend problems [format "%s: %.1f%% of %.1f um on M6 and M7" $name [expr {100 * $upper / $length}] $length]
    }
    dict set trunks $name [list head $head repeaters $repeaters nets $nets layers $layers \
      length $length branch $branch branches $branches end [dict get $ends $name]]
  }
  if {[llength $problems] > 0} {
    foreach problem $problems { puts "trunk_table: $problem" }
    fail "[llength $problems] trunk problems in $odb"
  }

  # ------------------------------------------------------------------------
  # Netlist for the flat step
  # ------------------------------------------------------------------------
  if {[info exists ::env(TRUNK_TABLE_NETLIST)]} {
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] { incr signals [expr {[$mterm getSigType] ni {POWER GROUND}}] }
        if {!$signals} { lappend physical [$master getName] }
      }
    }
    write_verilog -remove_cells $physical $::env(TRUNK_TABLE_NETLIST)
  }

  # ------------------------------------------------------------------------
  # Latency at the gates and region pins
  # ------------------------------------------------------------------------
  read_constraints $project_root
  read_spef $spef
  sta::worst_slack -max

  set reading [dict create corner $corner odb $odb spef $spef lane_view $views/$lane_view min_share $min_share]
  foreach name $trunk_names {
    set trunk [dict get $trunks $name]
    set head  [dict get $trunk head]
    set gated [string match ICG* [[$head getMaster] getName]]
    set head_name [$head getName]
    set clock_pin [get_pins $head_name/[expr {$gated ? "CLK" : "A"}]]
    set output    [get_pins $head_name/[expr {$gated ? "GCLK" : "Y"}]]
    set end       [dict get $trunk end]
    set end_pin   [get_pins [[$end getInst] getName]/[[$end getMTerm] getName]]
    set head_latency [latency $clock_pin rise $side]
    set end_latency  [latency $end_pin rise $side]
    if {$head_latency eq "" || $end_latency eq ""} { fail "cclk does not reach the $name trunk" }

    set enables {}
    if {$gated} {
      foreach cell [get_fanin -to [get_pins $head_name/ENA] -startpoints_only -only_cells -flat] {
        lappend enables [get_full_name $cell]
      }
      if {[llength $enables] == 0} { fail "no enable register drives [get_full_name $clock_pin]" }
    }
    set masters {}
    foreach inst [dict get $trunk repeaters] { lappend masters [[$inst getMaster] getName] }

    dict set reading $name [dict create gated $gated head [get_full_name [lindex $clock_pin 0]] \
      output [get_full_name [lindex $output 0]] end [get_full_name [lindex $end_pin 0]] \
      head_latency $head_latency end_latency $end_latency enables $enables \
      repeaters [llength $masters] repeater_cells [lsort -unique $masters] \
      layers [dict get $trunk layers] length [dict get $trunk length] \
      branch [dict get $trunk branch] branches [dict get $trunk branches]]
  }
  save top_$corner.tcl $reading
}

# ==========================================================================
# Flat design
# ==========================================================================
if {$step eq "flat"} {
  set netlist  $data_dir/crevasse_hca.v
  set spef     $::env(TRUNK_TABLE_SPEF)
  set lane_out $::env(TRUNK_TABLE_LANE_OUT)
  set lane_spef $lane_out/parasitics/$corner.spef
  foreach path [list $netlist $spef $lane_out/layout/final.v $lane_spef $data_dir/top_$corner.tcl] {
    if {![file readable $path]} { fail "missing $path" }
  }
  source $data_dir/top_$corner.tcl
  set top_reading $reading

  read_cell_views $corner
  read_verilog $netlist
  read_verilog $lane_out/layout/final.v
  link_design crevasse_hca
  set lane_instances {}
  foreach cell [get_cells u_lane*] {
    if {[get_property $cell ref_name] eq "hca_lane"} { lappend lane_instances [get_full_name $cell] }
  }
  if {[llength $lane_instances] != 8} { fail "[llength $lane_instances] hca_lane instances, not eight" }

  read_spef $spef
  foreach lane $lane_instances { read_spef -path $lane $lane_spef }

  read_constraints $project_root

  # The lanes' memories keep the wider derate of their typical-only view,
  # as in the lane's own constraints.
  set lane_memories [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
  set_timing_derate -cell_delay -early 0.90 $lane_memories
  set_timing_derate -cell_delay -late  1.10 $lane_memories
  sta::worst_slack -max

  # ------------------------------------------------------------------------
  # Tree from the port
  # ------------------------------------------------------------------------
  # Each sink is credited to the trunk whose head it lies below. A sink
  # below none is credited to the branch of the root net that leads to it.
  set heads {}
  set head_inputs {}
  foreach name $trunk_names {
    dict set heads [dict get $top_reading $name output] $name
    dict set head_inputs [dict get $top_reading $name head] $name
  }

  proc carries_cclk {pin} {
    foreach transition {rise fall} {
      dict for {key seconds} [::clock_arrival::edges [lindex [$pin vertices] 0] $transition $::side] {
        if {[lindex $key 0] eq "cclk"} { return 1 }
      }
    }
    return 0
  }

  # The walk stops where cclk does. The scan clock taps on the always-on
  # twins lead into the lclk and txclk multiplexers, which pass no cclk in
  # function mode, and the registers behind them belong to no region.
  proc walk {driver region} {
    global heads head_inputs sinks drivers gate_pins visited
    set driver_name [get_full_name $driver]
    if {[dict exists $heads $driver_name]} { set region [dict get $heads $driver_name] }
    set loads {}
    set wires [[lindex [$driver vertices] 0] out_edge_iterator]
    while {[$wires has_next]} {
      set wire [$wires next]
      if {[$wire role] eq "wire"} { lappend loads [$wire to_pin] }
    }
    $wires finish
    if {[llength $loads] > 0} { dict set drivers $driver_name 1 }
    set root 0
    foreach load $loads {
      if {[dict exists $head_inputs [get_full_name $load]]} { set root 1 }
    }

    foreach load $loads {
      set load_name [get_full_name $load]
      if {[dict exists $head_inputs $load_name]} { dict set gate_pins [dict get $head_inputs $load_name] $load }
      set branch $region
      if {$root && $region eq ""} { set branch [file dirname $load_name] }
      set vertex [lindex [$load vertices] 0]
      set active [::clock_arrival::active_edge $vertex]
      if {$active ne ""} {
        lappend sinks [list [expr {$branch eq "" ? "root" : $branch}] $load $active]
        continue
      }
      set arcs [$vertex out_edge_iterator]
      while {[$arcs has_next]} {
        set arc [$arcs next]
        set output [$arc to_pin]
        if {[$arc role] ne "combinational" || ![sta::is_clock $output] || ![carries_cclk $output]} continue
        if {[info exists visited($output)]} continue
        set visited($output) 1
        walk $output $branch
      }
      $arcs finish
    }
  }

  set sinks {}
  set drivers {}
  set gate_pins {}
  walk [sta::get_port_pin [get_ports cclk]] ""

  # Every driver in the tree must carry extracted parasitics. The tree's
  # dummy loads drive nothing and have no net to annotate.
  report_parasitic_annotation -report_unannotated > $data_dir/annotation_$corner.txt
  set file [open $data_dir/annotation_$corner.txt]
  set unannotated {}
  foreach line [split [read $file] \n] {
    if {[string match " *" $line]} { dict set unannotated [string trim $line] 1 }
  }
  close $file
  dict for {driver loaded} $drivers {
    if {[dict exists $unannotated $driver]} { fail "no parasitics on the cclk net of $driver" }
  }

  # ------------------------------------------------------------------------
  # Regions
  # ------------------------------------------------------------------------
  set reading [dict create corner $corner spef $spef lane_out $lane_out]
  set regions {}
  set sink_file [open $data_dir/sinks_$corner.txt w]
  foreach sink $sinks {
    lassign $sink region pin active
    set value [latency $pin $active $side]
    if {$value eq ""} { fail "no cclk arrival at [get_full_name $pin]" }
    dict lappend regions $region [list $value [get_full_name $pin]]
    puts $sink_file [format "%-8s %8.1f %s" $region $value [get_full_name $pin]]
  }
  close $sink_file

  foreach name $trunk_names {
    if {![dict exists $regions $name]} { fail "the $name trunk reaches no register" }
  }
  set branches {}
  dict for {name items} $regions {
    if {$name ni $trunk_names} { lappend branches $name }
    set ranked [lsort -real -index 0 $items]
    set total 0.0
    foreach item $ranked { set total [expr {$total + [lindex $item 0]}] }
    dict set reading $name count [llength $ranked]
    dict set reading $name earliest [lindex $ranked 0]
    dict set reading $name latest [lindex $ranked end]
    dict set reading $name mean [expr {$total / [llength $ranked]}]
  }
  dict set reading branches $branches
  foreach name $trunk_names {
    if {![dict exists $gate_pins $name]} { fail "the walk from cclk missed the head of $name" }
    dict set reading $name head_latency [latency [dict get $gate_pins $name] rise $side]
  }
  save flat_$corner.tcl $reading
}

# ==========================================================================
# Table
# ==========================================================================
if {$step eq "write"} {
  set document $::env(TRUNK_TABLE_DOC)
  foreach part {top_SS top_FF flat_SS flat_FF} {
    if {![file readable $data_dir/$part.tcl]} { fail "missing $data_dir/$part.tcl" }
    set reading {}
    source $data_dir/$part.tcl
    set $part $reading
  }

  # The two readings time the tree above the gates alike, so their gate
  # pins must agree. A larger gap means that the netlist, parasitics and
  # database are of different layouts.
  set agreement 1.0
  set largest 0.0
  foreach corner {SS FF} {
    foreach name $trunk_names {
      set top  [dict get [set top_$corner] $name head_latency]
      set flat [dict get [set flat_$corner] $name head_latency]
      set largest [expr {max($largest, abs($top - $flat))}]
      if {abs($top - $flat) > $agreement} {
        fail [format "%s head at %s: %.1f ps on the database, %.1f ps flat" $name $corner $top $flat]
      }
    }
  }

  puts [format "trunk_table: gate pins agree within %.2f ps between the database and the flat design" $largest]

  proc cell {value} { return [format %.1f $value] }
  proc count {value} {
    # thousands marked with a comma
    regsub -all {\d(?=(\d{3})+$)} $value {&,} value
    return $value
  }
  proc short {name} {
    # register name without the synthesis suffix
    regsub {\$_[A-Z0-9_]+_$} $name "" name
    return $name
  }

  proc table {columns rows} {
    # simple reStructuredText table, values aligned in columns
    set widths {}
    foreach column $columns { lappend widths [string length $column] }
    foreach row $rows {
      set index 0
      foreach value $row {
        lset widths $index [expr {max([lindex $widths $index], [string length $value])}]
        incr index
      }
    }
    set rule [join [lmap width $widths { string repeat = $width }] "  "]
    set lines [list $rule]
    lappend lines [string trimright [join [lmap column $columns width $widths { format %-*s $width $column }] "  "]]
    lappend lines $rule
    foreach row $rows {
      lappend lines [string trimright [join [lmap value $row width $widths { format %-*s $width $value }] "  "]]
    }
    lappend lines $rule
    return [join $lines \n]
  }

  set kinds {}
  foreach name $trunk_names {
    dict set kinds $name [expr {[string match aon* $name] ? ($name eq "aon_top" ? "always-on, top" : "always-on twin") : "gated"}]
  }

  # Trunks
  set trunk_rows {}
  foreach name $trunk_names {
    set trunk [dict get $top_SS $name]
    set layers [dict get $trunk layers]
    set m6 [expr {[dict exists $layers M6] ? [dict get $layers M6] : 0.0}]
    set m7 [expr {[dict exists $layers M7] ? [dict get $layers M7] : 0.0}]
    set length [dict get $trunk length]
    lappend trunk_rows [list $name [dict get $kinds $name] [file dirname [dict get $trunk head]] \
      [dict get $trunk end] [cell $m6] [cell $m7] [cell [expr {$length - $m6 - $m7}]] [cell $length] \
      [cell [dict get $trunk branch]] [dict get $trunk repeaters] [join [dict get $trunk repeater_cells] ", "]]
  }

  # Branches to other loads
  set branch_rows {}
  foreach name $trunk_names {
    foreach item [dict get $top_SS $name branches] {
      lassign $item net loads length
      set loads [lmap load $loads { string map {\\ ""} $load }]
      lappend branch_rows [list $name [string map {\\ ""} $net] [join $loads ", "] [cell $length]]
    }
  }

  # Enable registers
  set enable_rows {}
  foreach name $trunk_names {
    set trunk [dict get $top_SS $name]
    if {![dict get $trunk gated]} continue
    # A simple table continues a cell on lines whose first column is blank.
    set names [lmap register [dict get $trunk enables] { short $register }]
    set first [list $name [file dirname [dict get $trunk head]]]
    foreach register $names {
      lappend enable_rows [concat $first [list [expr {$register eq [lindex $names end] ? $register : "$register,"}]]]
      set first {"" ""}
    }
  }

  # Latency
  foreach corner {SS FF} {
    set rows {}
    foreach name $trunk_names {
      set top  [dict get [set top_$corner] $name]
      set flat [dict get [set flat_$corner] $name]
      lappend rows [list $name [cell [dict get $top head_latency]] [cell [dict get $top end_latency]] \
        [count [dict get $flat count]] [cell [lindex [dict get $flat earliest] 0]] [cell [dict get $flat mean]] \
        [cell [lindex [dict get $flat latest] 0]]]
    }
    foreach branch [dict get $flat_SS branches] {
      if {![dict exists [set flat_$corner] $branch]} { fail "no $branch branch at $corner" }
      set flat [dict get [set flat_$corner] $branch]
      lappend rows [list "$branch (no trunk)" "" "" [count [dict get $flat count]] [cell [lindex [dict get $flat earliest] 0]] \
        [cell [dict get $flat mean]] [cell [lindex [dict get $flat latest] 0]]]
    }
    set latency_rows($corner) $rows
  }

  # Figures quoted in the text
  proc span {values} {
    return [format "%.1f to %.1f ps" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  set gates [lrange $trunk_names 0 9]
  set gate_pins [lmap name $gates { dict get $top_SS $name head_latency }]
  set region_pins [lmap name $trunk_names { dict get $top_SS $name end_latency }]
  set registers [concat \
    [lmap name $trunk_names { lindex [dict get $flat_SS $name earliest] 0 }] \
    [lmap name $trunk_names { lindex [dict get $flat_SS $name latest] 0 }]]
  set registers_total 0
  foreach name $trunk_names { incr registers_total [dict get $flat_SS $name count] }
  foreach corner {SS FF} {
    set pair_gap($corner) 0.0
    for {set number 0} {$number < 8} {incr number} {
      set gap [expr {abs([dict get [set top_$corner] aon$number end_latency] - [dict get [set top_$corner] lane$number end_latency])}]
      set pair_gap($corner) [expr {max($pair_gap($corner), $gap)}]
    }
  }
  set branches [dict get $flat_SS branches]
  set outside 0
  set outside_times {}
  foreach branch $branches {
    incr outside [dict get $flat_SS $branch count]
    lappend outside_times [lindex [dict get $flat_SS $branch earliest] 0] [lindex [dict get $flat_SS $branch latest] 0]
  }

  set commit "unknown"
  catch {set commit [exec git -C $project_root describe --always --dirty]}
  set odb      [dict get $top_SS odb]
  set spef_ss  [dict get $top_SS spef]
  set spef_ff  [dict get $top_FF spef]
  set lane_out [dict get $flat_SS lane_out]
  set parasitics [expr {$spef_ss eq $spef_ff ? "$spef_ss at both corners" : "$spef_ss (SS) and $spef_ff (FF)"}]

  proc paragraph {args} {
    # words wrapped at 78 columns
    set lines {}
    set line ""
    foreach word [split [join $args " "] " "] {
      if {$word eq ""} continue
      if {$line ne "" && [string length "$line $word"] > 78} {
        lappend lines $line
        set line $word
      } else {
        set line [expr {$line eq "" ? $word : "$line $word"}]
      }
    }
    lappend lines $line
    return [join $lines \n]
  }

  set text {}
  lappend text ".. [string repeat = 74]"
  lappend text ".. trunk_table.rst  generated by scripts/trunk_table.tcl (make trunk-table)"
  lappend text ".. [string repeat = 74]"
  lappend text ""
  lappend text "5.7 Trunk plan as built"
  lappend text "-----------------------"
  lappend text ""
  lappend text [paragraph \
    "Each of the ten regional gates beside the cclk root drives its own trunk to" \
    "its region, which starts at a lane's cclk pin or at the buffer that heads the" \
    "merge tree's or the packet buffer's own tree. The always-on branch is drawn" \
    "the same way, as a twin of each lane trunk to the lane's cclk_aon pin and as" \
    "one trunk to the tree of the top's always-on registers. The figures below" \
    "were read from $odb with the parasitics $parasitics," \
    "with the lanes read flat from $lane_out (layout/final.v and the parasitics" \
    "of each corner), with the scripts at commit $commit."]
  lappend text ""
  lappend text [paragraph \
    "The trunks are listed below. A trunk runs from its head to its region pin" \
    "through its repeaters, which are the cells between the two. Its length in um" \
    "is the routed wire on that path, found from the touching wire, via and pin" \
    "shapes of each net and including the connections to the cell pins. The" \
    "branch column holds the rest of the wire of the trunk's nets, which is the" \
    "router's short pieces at the pins and any branch to another load. At least" \
    "[format %.0f%% [expr {100 * [dict get $top_SS min_share]}]] of the path must lie on M6 and M7."]
  lappend text ""
  lappend text [table {trunk kind head "region pin" "M6 um" "M7 um" "other um" "path um" "branch um" repeaters cell} \
    $trunk_rows]
  lappend text ""
  if {[llength $branch_rows] > 0} {
    lappend text [paragraph \
      "The trunk nets below also feed other loads, through branches that the router" \
      "drew off the trunk path. Their wire is the net's wire off the path, in um."]
    lappend text ""
    lappend text [table {trunk net "other loads" "branch um"} $branch_rows]
  } else {
    lappend text [paragraph "No trunk net feeds a load other than the next repeater or the region pin."]
  }
  lappend text ""
  lappend text [paragraph "The registers that drive each gate's enable input are listed below by their RTL names."]
  lappend text ""
  lappend text [table {trunk gate "enable registers"} $enable_rows]
  lappend text ""
  lappend text [paragraph \
    "Latencies are given in ps from the cclk port, with the function mode" \
    "constraints and one corner loaded in each timing session. The gate and region" \
    "pins are timed on the database with the lanes' timing views" \
    "([dict get $top_SS lane_view] and [dict get $top_FF lane_view])." \
    "The registers of a region are every flop and SRAM clock pin below its trunk," \
    "inside the lane for a lane trunk, timed on the flat design with the lanes'" \
    "netlist and parasitics. The head of an always-on trunk is a buffer on the" \
    "root net, whose input is given as its gate pin. The latencies at SS, late and" \
    "with the 5% OCV derate, are listed below."]
  lappend text ""
  set latency_columns {trunk "gate pin" "region pin" registers earliest mean latest}
  lappend text [table $latency_columns $latency_rows(SS)]
  lappend text ""
  lappend text [paragraph "The latencies at FF, early and with the 5% OCV derate, are listed below."]
  lappend text ""
  lappend text [table $latency_columns $latency_rows(FF)]
  lappend text ""
  set summary [list \
    "At SS the gates' clock pins lie at [span $gate_pins], the region pins at" \
    "[span $region_pins] and the registers behind the trunks at [span $registers]." \
    "The two pins of a lane arrive within [format %.1f $pair_gap(SS)] ps of each other at SS and" \
    "[format %.1f $pair_gap(FF)] ps at FF. The trunks reach [count $registers_total] registers."]
  if {$outside > 0} {
    lappend summary "Another [count $outside] cclk registers hang on no trunk, at [span $outside_times] at SS" \
      "below [join $branches ", "]."
  } else {
    lappend summary "Every cclk register lies behind a trunk."
  }
  lappend text [paragraph {*}$summary]
  lappend text ""

  set file [open $document w]
  puts -nonewline $file [join $text \n]
  close $file
  puts "trunk_table: wrote $document"
}
