# ==========================================================================
# eco_close_common.tcl  port registers' clock offsets and flavor swaps,
#                       for eco_close.tcl and eco_close_ports.tcl
# ==========================================================================

# Latencies of the clock_arrival namespace are in seconds; the rest in ps.
proc ps {seconds} { return [expr {$seconds * 1e12}] }

# Clock pins of registers on port paths, as full names (the same rule as
# clock_offsets.tcl: an input port reaches the register, or the register
# reaches an output port).
proc port_register_pins {} {
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend sources [get_full_name $source] }
  }
  set inputs {}
  set outputs {}
  foreach port [get_ports *] {
    if {[get_property $port direction] eq "output"} { lappend outputs $port; continue }
    if {[get_full_name $port] in $sources} continue
    lappend inputs $port
  }
  set found {}
  foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 \
                 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    if {[$end is_path_delay] || !([$end is_check] || [$end is_latch_check])} continue
    dict set found [get_full_name [[$end target_clk_path] pin]] 1
  }
  foreach pin [get_fanin -to $outputs -flat -startpoints_only] {
    if {[get_property $pin direction] eq "input"} { dict set found [get_full_name $pin] 1 }
  }
  return [dict keys $found]
}

# {clock {pin_name {corner ps}}} and the means {clock {corner ps}}
proc register_latencies {} {
  set found {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      dict set found $clock [get_full_name $pin] [dict map {corner time} $corners { ps $time }]
    }
  }
  return $found
}
proc register_means {latencies} {
  set means {}
  dict for {clock pins} $latencies {
    set sums {}
    dict for {pin corners} $pins { dict for {corner time} $corners { dict lappend sums $corner $time } }
    dict set means $clock [dict map {corner values} $sums { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }]
  }
  return $means
}
proc clock_bound {clock} {
  return [expr {max(0.05 * [get_property [get_clocks $clock] period], 30.0)}]
}

# worst offset from the mean over the port registers of each clock, as
# {clock {ps pin corner}}
proc port_offsets {port_pins} {
  set latencies [register_latencies]
  set means [register_means $latencies]
  set worst {}
  dict for {clock pins} $latencies {
    set entry [list 0.0 "" ""]
    foreach pin $port_pins {
      if {![dict exists $pins $pin]} continue
      dict for {corner time} [dict get $pins $pin] {
        set offset [expr {$time - [dict get $means $clock $corner]}]
        if {abs($offset) > abs([lindex $entry 0])} { set entry [list $offset $pin $corner] }
      }
    }
    dict set worst $clock $entry
  }
  return $worst
}

proc flavor_master {master flavor} {
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master -> stem old]} { return "" }
  if {$old eq $flavor} { return "" }
  if {[llength [get_lib_cells -quiet */${stem}$flavor]] == 0} { return "" }
  return ${stem}$flavor
}
proc faster {master} {
  if {[string match *_R $master]} { return [flavor_master $master L] }
  return [flavor_master $master SL]
}
proc slower {master} {
  if {[string match *_SL $master]} { return [flavor_master $master L] }
  return [flavor_master $master R]
}
proc master_of {cell} { return [[[sta::sta_to_db_inst $cell] getMaster] getName] }
proc swap_master {cell master} {
  set new [[ord::get_db] findMaster $master]
  if {$new eq "NULL"} { utl::error FLW 803 "no master $master" }
  [sta::sta_to_db_inst $cell] swapMaster $new
}

