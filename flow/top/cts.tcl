# ==========================================================================
# cts.tcl  crevasse_hca clock trees, branch balance and hold repair
# ==========================================================================

set ::skip_planned_latency 1
set ::scan_enable_free 1
source [file dirname [info script]]/load.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set report_dir $build_dir/reports
file mkdir $report_dir
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set clock_buffers     {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set branch_buffer     BUFx16f_ASAP7_75t_L
set delay_buffer      BUFx4_ASAP7_75t_L
set memory_buffer     BUFx12f_ASAP7_75t_L
set hold_margin       5.0

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return "NULL"
}

proc sta_pins {iterms} {
  # one lookup a pin, since escaped names do not survive a pattern list
  set pins {}
  foreach iterm $iterms {
    lappend pins {*}[get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  return $pins
}

proc split_loads {iterms name location} {
  # a clock buffer that takes the given loads off their net, built in the
  # database so that no repair step clones it or moves its loads
  global branch_buffer
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set source [[lindex $iterms 0] getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $branch_buffer] $name]
  set net    [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {round([lindex $location 0] * $dbu)}] [expr {round([lindex $location 1] * $dbu)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc inst_named {prefix} {
  # an inserted buffer, whose name the tool ends with a number
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ${prefix}* [$inst getName]]} { return $inst }
  }
  utl::error FLW 300 "no instance named $prefix"
}

# ------------------------------------------------------------------------
# Trunk corridors
# ------------------------------------------------------------------------
# The floorplan reserved the trunk corridors as M6 and M7 obstructions.
# They are lifted here, and the trunks are routed as clock nets.
set lifted 0
foreach obstruction [$block getObstructions] {
  set layer [[$obstruction getBBox] getTechLayer]
  if {$layer ne "NULL" && [$layer getName] in {M6 M7}} {
    odb::dbObstruction_destroy $obstruction
    incr lifted
  }
}
utl::info FLW 301 "$lifted trunk obstructions lifted"

# ------------------------------------------------------------------------
# Branches of the root
# ------------------------------------------------------------------------
# The root net feeds the ten regional gates, the lanes' always-on pins and
# the top's own always-on registers. The two always-on groups get a buffer
# each beside the root, so that each can be delayed to the common insertion.
# The tree builder skips a net that already holds one of its own clock
# buffers, so these are a larger cell under another name.
set root_net  ""
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set root_net [[$inst findITerm CLK] getNet]
    break
  }
}
# The scan clock inputs of the lclk and txclk multiplexers leave the root
# net before the trees are built. The routed top joins them to the ends of
# the lanes' twin trunks (eco_shift.tcl), so that in shift mode every
# domain's clock comes over the same trunks as cclk.
set scan_taps 0
foreach iterm [$root_net getITerms] {
  if {[regexp {u_lclk_mux|u_txclk_mux} [[$iterm getInst] getName]]} {
    $iterm disconnect
    incr scan_taps
  }
}
utl::info FLW 316 "$scan_taps scan clock inputs left for the trunk taps"

# The clock mux, an AO21x2, drove the twenty branch heads itself and gave
# them about 290 ps of slew at SS. A large buffer beside it takes them over.
set root_driver [driver_of $root_net]
lassign [[$root_driver getInst] getLocation] root_x root_y
set root_loads {}
foreach iterm [$root_net getITerms] {
  if {![$iterm isOutputSignal]} { lappend root_loads $iterm }
}
set root_buffer [split_loads $root_loads cclk_root_buffer \
  [list [expr {$root_x / double($dbu) + 1.0}] [expr {$root_y / double($dbu)}]]]
set root_net    [[$root_buffer findITerm Y] getNet]
set root_driver [$root_buffer findITerm Y]
set lane_aon {}
set top_aon  {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} continue
  if {[[$inst getMaster] getName] eq "hca_lane"} {
    lappend lane_aon $iterm
  } else {
    lappend top_aon $iterm
  }
}
set root_location [list [expr {$root_x / double($dbu) + 2.0}] [expr {$root_y / double($dbu)}]]
# Each lane's always-on pin gets a trunk of its own from the root, like its
# regional pin. The top's own always-on registers split by place: those at
# the west end take a tree from the root, and the rest a trunk to a tree at
# their middle. Every branch has a head buffer, in front of which its delay
# goes.
set aon_splits {}
foreach iterm $lane_aon {
  regexp {u_lane([0-7])} [[$iterm getInst] getName] -> lane
  set split [split_loads [list $iterm] aon_lane${lane}_split $root_location]
  dict set aon_splits [$split getName] aon_lane$lane
}
set west_limit [expr {[lindex $root_location 0] + 100.0}]
set aon_west {}
set aon_east {}
foreach iterm $top_aon {
  lassign [$iterm getAvgXY] found x y
  if {$x / double($dbu) < $west_limit} { lappend aon_west $iterm } else { lappend aon_east $iterm }
}
set tree_nets {}
foreach {name loads} [list aon_top $aon_west aon_east $aon_east] {
  if {[llength $loads] == 0} continue
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x / double($dbu)}]
    set sum_y [expr {$sum_y + $y / double($dbu)}]
  }
  set middle [list [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]
  set tree_root [split_loads $loads ${name}_tree $middle]
  lappend tree_nets [[[$tree_root findITerm Y] getNet] getName]
  set head [split_loads [list [$tree_root findITerm A]] ${name}_head $root_location]
  dict set aon_splits [$head getName] $name
  utl::info FLW 310 [format "%s: %d registers, tree at %.1f %.1f um" $name [llength $loads] {*}$middle]
}
utl::info FLW 302 "always-on branches: [llength $lane_aon] lane pins, [llength $top_aon] top registers"

# ------------------------------------------------------------------------
# Trunk ends
# ------------------------------------------------------------------------
# The merge tree and the packet buffer have their trees in the spine and
# the bank column, so each gate's net runs as a trunk to a buffer at the
# middle of its registers, where the tree starts. Built from the gate
# cluster instead, their trees spread over 560 to 730 um of sink wire.
proc trunk_end {net name} {
  set loads {}
  set sum_x 0.0
  set sum_y 0.0
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lappend loads $iterm
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x / double($dbu)}]
    set sum_y [expr {$sum_y + $y / double($dbu)}]
  }
  set count [llength $loads]
  set location [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  set inst [split_loads $loads ${name}_trunk_end $location]
  utl::info FLW 308 [format "%s trunk end at %.1f %.1f um, %d sinks" $name {*}$location $count]
  return [[[$inst findITerm Y] getNet] getName]
}

foreach {name gate} {merge u_region/u_gate_merge/u_icg buffer u_region/u_gate_buffer/u_icg} {
  lappend tree_nets [trunk_end [[[$block findInst $gate] findITerm GCLK] getNet] $name]
}

# ------------------------------------------------------------------------
# Bank clock pins
# ------------------------------------------------------------------------
# The tree builder gives macros an early tree of their own, so the bank
# clock pins leave their net for the build and each gets a buffer of its
# own from the nearest leaf afterwards.
set bank_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  set iterm [$inst findITerm clk]
  lappend bank_pins [list $iterm [$iterm getNet]]
  $iterm disconnect
}

# ------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------
# The txclk tree is built with the others, and the nets between the gates
# and their lane pins or trunk ends are left to the repair of long clock
# wires below.
lappend tree_nets txclk_root
utl::info FLW 309 "tree nets: $tree_nets"
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -apply_ndr none -clk_nets $tree_nets
repair_clock_nets
detailed_placement

set index 0
foreach entry $bank_pins {
  lassign $entry iterm bank_net
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set feeds_flops 0
    foreach load [[$output getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "CLK" && [string match SDFH* [[[$load getInst] getMaster] getName]]} {
        set feeds_flops 1
        break
      }
    }
    if {!$feeds_flops} continue
    # only leaves below the bank's own gate
    set net [[$inst findITerm A] getNet]
    set below 0
    for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
      if {$net eq $bank_net} { set below 1; break }
      set driver [driver_of $net]
      if {$driver eq "NULL"} break
      set input [[$driver getInst] findITerm A]
      if {$input eq "NULL"} break
      set net [$input getNet]
    }
    if {!$below} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  set feed [expr {$best eq "" ? $bank_net : [[$best findITerm A] getNet]}]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $memory_buffer] clkbuf_bank_$index]
  set net    [odb::dbNet_create $block clknet_bank_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation [expr {$pin_x - round(3.0 * $dbu)}] $pin_y
  $buffer setPlacementStatus PLACED
  utl::info FLW 303 [format "%s/clk fed from %s" [[$iterm getInst] getName] [$feed getName]]
  incr index
}
detailed_placement

# ------------------------------------------------------------------------
# Branch balance
# ------------------------------------------------------------------------
# Every register and bank, inside the lanes too, is balanced to the same
# insertion at SS. A lane pin counts with the lane's own mean insertion
# from that pin, read from the lane's clock-tree report.
set lane_inside {}
set report [open $::env(LANE_CLOCK_REPORT)]
foreach line [split [read $report] "\n"] {
  if {[regexp {^(cclk|cclk_aon|lclk)\s+slow\s+\d+\s+[-0-9.]+\s+([-0-9.]+)} $line -> pin mean]} {
    dict set lane_inside $pin $mean
  }
}
close $report
foreach pin {cclk cclk_aon} {
  if {![dict exists $lane_inside $pin]} { utl::error FLW 304 "no slow mean for $pin in $::env(LANE_CLOCK_REPORT)" }
}

proc branch_of {iterm} {
  # the regional gate or always-on buffer at the head of a sink's branch
  set net [$iterm getNet]
  for {set depth 0} {$depth < 60} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return "" }
    set head [$driver getInst]
    if {[string match ICG* [[$head getMaster] getName]]} { return [$head getName] }
    if {[dict exists $::aon_splits [$head getName]]} { return [dict get $::aon_splits [$head getName]] }
    set input [$head findITerm A]
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

proc branch_means {} {
  # mean SS insertion of each branch, lane pins with the lane's own part
  global lane_inside
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set sums {}
  dict for {clock pins} [::clock_arrival::latencies] {
    if {$clock ne "cclk"} continue
    dict for {pin corners} $pins {
      set iterm [sta::sta_to_db_pin $pin]
      set branch [branch_of $iterm]
      if {$branch eq ""} continue
      set time [expr {[dict get $corners slow] * 1e12}]
      if {[[[$iterm getInst] getMaster] getName] eq "hca_lane"} {
        set time [expr {$time + [dict get $lane_inside [[$iterm getMTerm] getName]]}]
      }
      dict lappend sums $branch $time
    }
  }
  set means {}
  dict for {branch times} $sums {
    dict set means $branch [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
  }
  return $means
}

proc branch_root {branch} {
  # net whose loads a delay buffer takes over
  set block [ord::get_db_block]
  dict for {split name} $::aon_splits {
    if {$name eq $branch} { return [[[$block findInst $split] findITerm Y] getNet] }
  }
  return [[[$block findInst $branch] findITerm GCLK] getNet]
}

set means [branch_means]
dict for {branch mean} $means {
  utl::info FLW 305 [format "%-28s %7.1f ps before balance" $branch $mean]
}
# The latest branch sets the target, which never moves. Each round adds
# as many buffers as the branch's measured step says fit below the target,
# so a branch closes in from below and never drags the others up.
set target [tcl::mathfunc::max {*}[dict values $means]]
set steps  {}
dict for {branch mean} $means { dict set steps $branch 30.0 }
set added 0
for {set round 0} {$round < 12} {incr round} {
  set counts {}
  dict for {branch mean} $means {
    set count [expr {int(($target - $mean) / [dict get $steps $branch] + 0.5)}]
    if {$count < 1} continue
    dict set counts $branch $count
    for {set step 0} {$step < $count} {incr step} {
      set net [branch_root $branch]
      set loads {}
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { lappend loads $iterm }
      }
      lassign [[[driver_of $net] getInst] getLocation] x y
      insert_buffer -load_pins [sta_pins $loads] -buffer_cell $delay_buffer \
        -location [list [expr {$x / double($dbu) + 1.0}] [expr {$y / double($dbu)}]] \
        -buffer_name branch_delay -net_name branch_delay_clk
      incr added
    }
  }
  if {[dict size $counts] == 0} break
  set last  $means
  set means [branch_means]
  dict for {branch count} $counts {
    set step [expr {([dict get $means $branch] - [dict get $last $branch]) / $count}]
    dict set steps $branch [expr {max(5.0, $step)}]
  }
}
dict for {branch mean} $means {
  utl::info FLW 306 [format "%-28s %7.1f ps after balance, target %.1f" $branch $mean $target]
}
utl::info FLW 307 "$added delay buffers in $round rounds"

# ------------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------------
# The command port's registers must sit within 5% of the period of the
# mean register arrival at every corner. Their always-on branch is made of
# buffers alone, while the other branches run long trunks, so the branch
# that is balanced at SS comes out early at FF. Delay stages go in front of
# it while they bring the worst corner's offset closer.
set port_registers {}
foreach path [find_timing_paths -from [get_ports {cmd_data* cmd_valid}] -group_path_count 5000 -endpoint_path_count 1] {
  lappend port_registers {*}[get_pins -of_objects [get_cells -of_objects [get_property $path endpoint]] -filter "is_clock"]
}
foreach path [find_timing_paths -to [get_ports cmd_ready] -group_path_count 500 -endpoint_path_count 500] {
  set start [get_property $path startpoint]
  if {[get_property $start direction] eq "input"} continue
  lappend port_registers {*}[get_pins -of_objects [get_cells -of_objects $start] -filter "is_clock"]
}
set port_registers [lsort -unique [lmap pin $port_registers {
  expr {[string match SDF* [get_property [get_cells -of_objects $pin] ref_name]] ? $pin : [continue]}
}]]

proc port_offset {} {
  # worst distance of a port register from the mean register arrival, ps
  global port_registers
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  lassign [::clock_arrival::measure cclk] name pins means
  set worst 0.0
  set text ""
  foreach corner {slow fast} {
    set low 1e9
    set high -1e9
    foreach pin $port_registers {
      set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      set offset [expr {([dict get $times cclk $corner] - [dict get $means $corner]) * 1e12}]
      set low  [expr {min($low, $offset)}]
      set high [expr {max($high, $offset)}]
    }
    set worst [expr {max($worst, abs($low), abs($high))}]
    append text [format " %s %.1f to %.1f ps" $corner $low $high]
  }
  return [list $worst $text]
}

set port_branches {}
foreach pin $port_registers {
  set branch [branch_of [sta::sta_to_db_pin $pin]]
  if {$branch ne "" && $branch ni $port_branches} { lappend port_branches $branch }
}
lassign [port_offset] worst text
utl::info FLW 311 "[llength $port_registers] port registers on $port_branches:$text"
for {set stage 0} {$stage < 6} {incr stage} {
  set inserted {}
  foreach branch $port_branches {
    set net [branch_root $branch]
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} { lappend loads $iterm }
    }
    lassign [[[driver_of $net] getInst] getLocation] x y
    insert_buffer -load_pins [sta_pins $loads] -buffer_cell $delay_buffer \
      -location [list [expr {$x / double($dbu) + 1.0}] [expr {$y / double($dbu)}]] \
      -buffer_name port_delay -net_name port_delay_clk
    lappend inserted [[driver_of [[lindex $loads 0] getNet]] getInst]
  }
  lassign [port_offset] next_worst text
  if {$next_worst >= $worst} {
    # the stage made it worse: its loads go back to the branch head
    foreach buffer $inserted {
      set input  [[$buffer findITerm A] getNet]
      set output [[$buffer findITerm Y] getNet]
      foreach iterm [$output getITerms] {
        if {[$iterm isOutputSignal]} continue
        $iterm disconnect
        $iterm connect $input
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
    }
    break
  }
  set worst $next_worst
  utl::info FLW 312 "port delay stage [expr {$stage + 1}]:$text"
}
lassign [port_offset] worst text
utl::info FLW 313 [format "port registers within %.1f ps of the mean:%s" $worst $text]

# ------------------------------------------------------------------------
# Leaf slew
# ------------------------------------------------------------------------
# A few leaves reach registers spread over a long run and break the 60 ps
# clock slew limit. Each such leaf's farther half moves to a copy of its
# buffer placed among those registers.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set leaf_limit 45.0
set split_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [driver_of $net]
  if {$driver eq "NULL"} continue
  set buffer [$driver getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} continue
  set sinks {}
  set worst_slew 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[[$iterm getMTerm] getName] ne "CLK"} { set sinks {}; break }
    lappend sinks $iterm
    foreach pin [sta_pins [list $iterm]] {
      set worst_slew [expr {max($worst_slew, [get_property $pin slew_max_rise])}]
    }
  }
  if {[llength $sinks] < 4 || $worst_slew < $leaf_limit} continue
  lassign [$buffer getLocation] bx by
  set ranked {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    lappend ranked [list [expr {abs($x - $bx) + abs($y - $by)}] $iterm $x $y]
  }
  set far [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr {[llength $ranked] / 2 - 1}]]
  set sum_x 0.0
  set sum_y 0.0
  foreach entry $far {
    set sum_x [expr {$sum_x + [lindex $entry 2]}]
    set sum_y [expr {$sum_y + [lindex $entry 3]}]
  }
  set copy [odb::dbInst_create $block [$buffer getMaster] leaf_split_$split_count]
  set copy_net [odb::dbNet_create $block leaf_split_${split_count}_clk]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect [[$buffer findITerm A] getNet]
  [$copy findITerm Y] connect $copy_net
  foreach entry $far {
    set iterm [lindex $entry 1]
    $iterm disconnect
    $iterm connect $copy_net
  }
  $copy setLocation [expr {round($sum_x / [llength $far])}] [expr {round($sum_y / [llength $far])}]
  $copy setPlacementStatus PLACED
  utl::info FLW 314 [format "%s: %.1f ps slew, %d of %d registers to %s" [$net getName] $worst_slew \
    [llength $far] [llength $sinks] [$copy getName]]
  incr split_count
}
utl::info FLW 315 "$split_count leaves split"
detailed_placement

# ------------------------------------------------------------------------
# Constraints on the built tree
# ------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set report [open $report_dir/cts_before_repair.txt w]
puts $report [format "setup wns slow %8.1f ps" [sta::worst_slack -max -corner slow]]
puts $report [format "hold wns fast  %8.1f ps" [sta::worst_slack -min -corner fast]]
puts $report [format "hold wns slow  %8.1f ps" [sta::worst_slack -min -corner slow]]
close $report

detailed_placement
check_placement -verbose
global_connect
write_db $build_dir/4_1_cts.odb

# ------------------------------------------------------------------------
# Tree figures
# ------------------------------------------------------------------------
set trees {}
dict for {clock pins} [::clock_arrival::latencies] {
  dict for {pin corners} $pins {
    set iterm [sta::sta_to_db_pin $pin]
    set branch [expr {$clock eq "cclk" ? [branch_of $iterm] : $clock}]
    set lane_pin [expr {[[[$iterm getInst] getMaster] getName] eq "hca_lane"}]
    dict for {corner seconds} $corners {
      set time [expr {$seconds * 1e12}]
      if {$lane_pin} {
        dict lappend trees [list "$branch (lane pins)" $corner] $time
      } else {
        dict lappend trees [list $branch $corner] $time
      }
    }
  }
}
set report [open $report_dir/cts.txt w]
puts $report [format "%-34s %-6s %6s %9s %9s %9s %8s" branch corner sinks "min ps" "mean ps" "max ps" "skew ps"]
foreach key [lsort [dict keys $trees]] {
  set values [dict get $trees $key]
  set low  [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  puts $report [format "%-34s %-6s %6d %9.1f %9.1f %9.1f %8.1f" {*}$key [llength $values] $low $mean $high [expr {$high - $low}]]
}
puts $report ""
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set pin [get_pins [$inst getName]/CLK]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {[dict exists $times cclk slow]} {
    puts $report [format "gate %-32s CLK slow %7.1f ps" [$inst getName] [expr {[dict get $times cclk slow] * 1e12}]]
  }
}
puts $report ""
puts $report [format "setup wns slow %8.1f ps" [sta::worst_slack -max -corner slow]]
puts $report [format "setup tns slow %8.1f ps" [sta::total_negative_slack -max -corner slow]]
puts $report [format "hold wns fast  %8.1f ps" [sta::worst_slack -min -corner fast]]
puts $report [format "hold wns slow  %8.1f ps" [sta::worst_slack -min -corner slow]]
close $report

report_checks -path_delay max -corner slow -group_path_count 10 -digits 1 > $report_dir/cts_setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $report_dir/cts_hold_paths.txt
