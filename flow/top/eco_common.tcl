# ==========================================================================
# eco_common.tcl  bookkeeping of an ECO session on the routed top
# ==========================================================================

proc timing_line {label} {
  utl::info FLW 391 [format "%-16s setup slow %7.1f ps  tns %9.1f ps  hold fast %6.1f ps  hold slow %6.1f ps" $label \
    [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
    [sta::worst_slack -min -corner fast] [sta::worst_slack -min -corner slow]]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

# Each net's pins and each cell's master are kept, so that the nets that
# the repair changes can be found and routed again. The router follows
# every edit from here, so the changed nets get guides.
proc eco_begin {} {
  global master_before pins_before
  set block [ord::get_db_block]
  # The drawn trunks and their repeaters stay as they are.
  set_dont_touch [get_cells -quiet trunk_*_repeater*]
  set_dont_touch [get_nets -quiet trunk_*]
  global_route -start_incremental
  array unset master_before
  array unset pins_before
  foreach inst [$block getInsts] {
    set master_before([$inst getName]) [[$inst getMaster] getName]
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    set pins_before([$net getName]) [net_pins $net]
  }
}

# New and resized cells are legalized around the others, and every net
# whose pins changed or whose cells moved loses its wires.
proc eco_end {} {
  global master_before pins_before
  set block [ord::get_db_block]
  set held {}
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists master_before($name)] && $master_before($name) eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
      }
    } else {
      lappend moved $inst
    }
  }
  utl::info FLW 393 "[llength $held] cells held, [llength $moved] new or resized"
  detailed_placement
  foreach inst $held { $inst setPlacementStatus PLACED }
  check_placement -verbose
  global_connect

  set rerouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    set name [$net getName]
    if {[info exists pins_before($name)] && $pins_before($name) eq [net_pins $net]} continue
    # A tapped trunk keeps its corridor wire, and only the new branch is routed.
    if {[info exists ::eco_keep_wires] && $name in $::eco_keep_wires} continue
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
  foreach inst $moved {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  utl::info FLW 392 "$rerouted wires taken up"
  global_route -end_incremental
}

# Every net but the drawn trunks loses its wires and keeps its guides, so
# that the router routes the whole die afresh around the corridor wires.
# On the rebuilt top the incremental route after the shift and function
# ECOs (about 2,000 new cells) took 22 and 20 minutes for its first two
# passes, where the first full route took 41 minutes in all, and it stopped
# twice in its third pass with DRT-1231 on scan pins that the ECO had not
# moved (runs/top_build_3.rst, runs/top_eco_4.rst). A full route of the die
# had not met that error in any run.
proc eco_clear_wires {} {
  global build_dir
  set block [ord::get_db_block]
  set trunk_routes [dict create]
  source $build_dir/trunk_routes.tcl
  set kept {}
  dict for {name trunk} $trunk_routes {
    foreach net_name [dict get $trunk nets] { lappend kept $net_name }
  }
  set cleared 0
  set unguided 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    if {[$net getName] in $kept} continue
    if {[llength [$net getGuides]] == 0} { incr unguided }
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
  if {$unguided > 0} {
    utl::error FLW 397 "$unguided nets lost their wires without a global route guide"
  }
  utl::info FLW 398 "$cleared nets lose their wires for a full route, [llength $kept] trunk nets keep theirs"
}

# An ECO's detailed route can stop with DRT-1231 on a pin that has no
# access point, often on a net that the ECO never touched. The nets of that
# pin's cell lose their wires and the route runs again. With full set, the
# first attempt routes the die afresh (eco_clear_wires). The router's
# messages are returned.
proc eco_detailed_route {drc_report {full 0}} {
  set block [ord::get_db_block]
  if {$full} { eco_clear_wires }
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_report -drc_report_iter_step 5 -verbose 1} error]
    set messages [utl::teeStringEnd]
    if {!$failed} { return $messages }
    if {$attempt == 3 || ![regexp {Pin (\S+)/(\w+) does not have access point} $messages -> inst_name pin_name]} {
      error "detailed routing failed: $error"
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { error "detailed routing failed on $inst_name/$pin_name, which is not in the block" }
    set cleared {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
      # The cell's clock leaf keeps its wires unless its own pin failed.
      if {[$net getSigType] eq "CLOCK" && [[$iterm getMTerm] getName] ne $pin_name} continue
      odb::dbWire_destroy [$net getWire]
      lappend cleared [$net getName]
    }
    utl::warn FLW 396 "detailed routing stopped on $inst_name/$pin_name without an access point; [llength $cleared] nets of the cell lose their wires: $cleared"
  }
}
