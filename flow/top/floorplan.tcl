# ==========================================================================
# floorplan.tcl  die, lanes, packet buffer, clock root and pins
# ==========================================================================

source [file dirname [info script]]/load.tcl
set block [ord::get_db_block]

proc lane_of {inst} {
  # lane number from the uplink port that feeds the instance
  set net [[$inst findITerm link_valid] getNet]
  foreach bterm [$net getBTerms] {
    if {[regexp {^link([0-7])_valid$} [$bterm getName] -> lane]} { return $lane }
  }
  error "[$inst getName]: link_valid reaches no uplink port"
}

proc place_on_row {inst x y} {
  # legal site and row orientation for a standard cell placed by hand
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y * $dbu < [$box yMin] || $y * $dbu >= [$box yMax]} continue
    if {$x * $dbu < [$box xMin] || $x * $dbu >= [$box xMax]} continue
    set site [expr {[[$row getSite] getWidth]}]
    set xdbu  [expr {[$box xMin] + round(($x * $dbu - [$box xMin]) / $site) * $site}]
    set width [[$inst getMaster] getWidth]
    set moved 1
    while {$moved} {
      set moved 0
      foreach other [$block getInsts] {
        if {$other eq $inst || ![$other isPlaced]} continue
        set taken [$other getBBox]
        if {[$taken yMin] >= [$box yMax] || [$taken yMax] <= [$box yMin]} continue
        if {[$taken xMin] >= $xdbu + $width || [$taken xMax] <= $xdbu} continue
        set xdbu [expr {[$box xMin] + int(ceil(([$taken xMax] - [$box xMin]) / double($site))) * $site}]
        set moved 1
      }
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $xdbu [$box yMin]
    $inst setPlacementStatus FIRM
    return [expr {($xdbu + [[$inst getMaster] getWidth]) / double($dbu) + 0.216}]
  }
  error "[$inst getName]: no row at y = $y"
}

proc cells_between {port pin} {
  # cells on the path from a port back from a pin, walking the drivers
  set ahead {}
  foreach cell [get_fanout -from [get_ports $port] -flat -only_cells] {
    lappend ahead [sta::sta_to_db_inst $cell]
  }
  set cells {}
  set net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
  while {$net ne "NULL"} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL" || [lsearch -exact $ahead $driver] < 0} break
    lappend cells $driver
    set net "NULL"
    foreach iterm [$driver getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set upstream [$iterm getNet]
      if {[llength [$upstream getBTerms]] && [[lindex [$upstream getBTerms] 0] getName] eq $port} break
      foreach candidate [$upstream getITerms] {
        if {[$candidate isOutputSignal] && [lsearch -exact $ahead [$candidate getInst]] >= 0} { set net $upstream }
      }
    }
  }
  return $cells
}

# --------------------------------------------------------------------------
# Scan swap
# --------------------------------------------------------------------------

# Flops become scan flops before any is placed by hand.
set scan_enable_port scan_en
source $project_root/flow/common/scan_swap.tcl

# --------------------------------------------------------------------------
# Sizes
# --------------------------------------------------------------------------

set lane_master [[ord::get_db] findMaster hca_lane]
set ram_master  [[ord::get_db] findMaster fakeram_256x128]
set dbu         [$block getDbUnitsPerMicron]
set lane_width  [expr {[$lane_master getWidth] / double($dbu)}]
set lane_height [expr {[$lane_master getHeight] / double($dbu)}]
set ram_width   [expr {[$ram_master getWidth] / double($dbu)}]
set ram_height  [expr {[$ram_master getHeight] / double($dbu)}]

# The core keeps 1.08 um off the die edge so that the outer rails get vias.
# Lanes and banks sit on a 0.432 um grid in x, common to the M5 tracks and
# the placement sites, so their pins land on the top's tracks.
set margin      1.08
set row_height  0.27
set macro_grid  0.432
set channel     10.0
set edge_strip  4.32
set ram_channel 12.0
set east_strip  14.0
set spine_min   43.2

# The die is the plan's 600 x 220 um, or larger where the lane's outline
# and the spine's least height need it.
set die_width  [expr {max(600.0, ceil((2 * $margin + 4 * ($lane_width + $macro_grid) + 4 * $channel \
                 + 2 * $ram_width + $ram_channel + $east_strip) / $macro_grid) * $macro_grid)}]
set die_height [expr {max(220.0, ceil((2 * ($margin + $edge_strip + $lane_height) + $spine_min) \
                 / (2 * $row_height)) * 2 * $row_height)}]
utl::info FLW 201 [format "die %.3f x %.3f um for a lane of %.3f x %.3f um" \
  $die_width $die_height $lane_width $lane_height]

set rows        [expr {int(($die_height - 2 * $margin) / $row_height)}]
set core_low    $margin
set core_high   [expr {$margin + $rows * $row_height}]
set core_east   [expr {$die_width - $margin}]
set spine_low   [expr {$core_low + $edge_strip + $lane_height}]
set spine_high  [expr {$core_low + floor(($core_high - $edge_strip - $lane_height - $core_low) / $row_height) * $row_height}]
set spine_mid   [expr {round($die_height / 2 / $row_height) * $row_height}]

initialize_floorplan -die_area "0 0 $die_width $die_height" \
  -core_area "$margin $core_low $core_east $core_high" -site asap7sc7p5t
source $kit_dir/openRoad/make_tracks.tcl

# --------------------------------------------------------------------------
# Lanes
# --------------------------------------------------------------------------

set column_x(0) [expr {ceil($margin / $macro_grid) * $macro_grid}]
foreach column {1 2 3} {
  set west [expr {$column_x([expr {$column - 1}]) + $lane_width + $channel}]
  set column_x($column) [expr {ceil($west / $macro_grid) * $macro_grid}]
}

# North lanes sit upright and south lanes are mirrored, so that every lane
# has its link edge on the die edge and its spine edge on the spine.
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $lane_master} continue
  set lane [lane_of $inst]
  set x $column_x([expr {$lane % 4}])
  if {$lane < 4} {
    place_inst -name [$inst getName] -location "$x $spine_high" -orientation R0 -status FIRM
  } else {
    place_inst -name [$inst getName] -location "$x [expr {$core_low + $edge_strip}]" -orientation MX -status FIRM
  }
  set lane_x($lane) $x
}
set lanes_east [expr {$lane_x(3) + $lane_width}]
foreach west {0 1 2} {
  set east [expr {$west + 1}]
  utl::info FLW 202 [format "channel between lanes %d and %d: %.3f um" \
    $west $east [expr {$lane_x($east) - $lane_x($west) - $lane_width}]]
}

# --------------------------------------------------------------------------
# Packet buffer
# --------------------------------------------------------------------------

# Two columns of two banks, pins facing west toward the spine. Upper banks
# are mirrored so that all four clock pins lie next to the spine.
set banks {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $ram_master} { lappend banks [$inst getName] }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 4} { error "packet buffer has [llength $banks] banks" }
set column_west [expr {ceil(($lanes_east + $channel) / $macro_grid) * $macro_grid}]
set bank_low    [expr {ceil($core_low / 0.048) * 0.048}]
# The bank's M4 pins sit 0.060 um above its base on the 0.048 um track
# pitch, so an upright bank on a 0.048 um step puts them on the tracks, but
# a mirrored one of 84 um height lands them 0.024 um between tracks, and the
# router found no access to four pins of bank 1 (DRT-0418 on every pin of
# the mirrored banks, then DRT-0255). The mirrored banks step down 0.024 um.
set bank_high   [expr {floor(($core_high - $ram_height) / 0.048) * 0.048 - 0.024}]
set index 0
foreach name $banks {
  set x [expr {ceil(($column_west + ($index / 2) * ($ram_width + $ram_channel)) / $macro_grid) * $macro_grid}]
  if {$index % 2 == 0} {
    place_inst -name $name -location "$x $bank_low" -orientation R0 -status FIRM
  } else {
    place_inst -name $name -location "$x $bank_high" -orientation MX -status FIRM
  }
  incr index
}
utl::info FLW 203 [format "east strip: %.3f um" [expr {$core_east - $x - $ram_width}]]

# --------------------------------------------------------------------------
# Rows and taps
# --------------------------------------------------------------------------

# Rows end one micron short of the lanes and banks, which keeps their
# pins clear, and the taps go in before any cell is placed by hand.
cut_rows -halo_width_x 1.0 -halo_width_y 1.08
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master  TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.0 -halo_width_y 1.08

# --------------------------------------------------------------------------
# Clock root and regional gates
# --------------------------------------------------------------------------

# The gates are the clock gates that drive a lane's cclk pin or a bank's
# clock, and every other clock gate on the same root net.
set gates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {$master ne $lane_master && $master ne $ram_master} continue
  set pin [expr {$master eq $lane_master ? "cclk" : "clk"}]
  set gate "NULL"
  foreach iterm [[[$inst findITerm $pin] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set gate [$iterm getInst] }
  }
  if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
    error "[$inst getName]/$pin is not driven by a clock gate"
  }
  if {[lsearch -exact $gates $gate] < 0} { lappend gates $gate }
}
set root_net [[[lindex $gates 0] findITerm CLK] getNet]
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]] && [lsearch -exact $gates $inst] < 0} { lappend gates $inst }
}
utl::info FLW 204 "regional clock gates: [llength $gates]"

set root_cells [cells_between cclk [[lindex $gates 0] getName]/CLK]
set x [expr {$margin + 1.0}]
foreach inst $root_cells {
  set x [place_on_row $inst $x $spine_mid]
}

# Ten gates in two columns of five, with each gate's enable register
# beside it, all within a few microns of the root.
set index 0
foreach gate $gates {
  set x [expr {$margin + 4.0 + ($index / 5) * 6.0}]
  set y [expr {$spine_mid + (($index % 5) - 2) * 2 * $row_height}]
  set x [place_on_row $gate $x $y]
  foreach cell [get_fanin -to [get_pins [$gate getName]/ENA] -flat -only_cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || $inst eq $gate || [string match u_region/u_far_enable* [$inst getName]]} continue
    set x [place_on_row $inst $x $y]
  }
  incr index
}

# The enable registers of lanes 2, 3, 6 and 7 stand midway between their
# gate and the lane's region_req pin. From the gate cluster, region_req
# of lanes 3 and 7 crosses about 590 um of spine, more than its cycle
# allows, while from midway it crosses about half in its cycle and the
# enable the other half in the hop to the gate.
foreach inst [$block getInsts] {
  if {![regexp {^u_region/u_far_enable([0-7])/} [$inst getName]] || ![[$inst getMaster] isSequential]} continue
  regexp {^u_region/u_far_enable([0-7])/} [$inst getName] -> lane
  set lane_inst [$block findInst u_lane$lane]
  set gate "NULL"
  foreach iterm [[[$lane_inst findITerm cclk] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set gate [$iterm getInst] }
  }
  lassign [[$lane_inst findITerm region_req] getAvgXY] found pin_x pin_y
  lassign [$gate getLocation] gate_x gate_y
  set x [expr {($pin_x + $gate_x) / 2.0 / $dbu}]
  set y [expr {$lane < 4 ? $spine_high - 3.0 : $spine_low + 3.0}]
  set x [place_on_row $inst $x $y]
  utl::info FLW 205 [format "%s at %.1f %.1f um" [$inst getName] $x $y]
}

# Scan multiplexers of the lane clocks sit beside each lane's lclk pin.
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $lane_master} continue
  set lane [lane_of $inst]
  lassign [[$inst findITerm lclk] getAvgXY] found x y
  set y [expr {$lane < 4 ? $core_high - $edge_strip / 2 : $core_low + $edge_strip / 2}]
  set x [expr {$x / double($dbu)}]
  foreach cell [cells_between lclk$lane [$inst getName]/lclk] {
    set x [place_on_row $cell $x $y]
  }
}

# The txclk multiplexer sits at the east edge beside the txclk port.
set x [expr {$core_east - 4.0}]
foreach cell [get_fanout -from [get_ports txclk] -flat -only_cells -levels 1] {
  set inst [sta::sta_to_db_inst $cell]
  if {$inst eq "NULL" || [[$inst getMaster] isSequential]} continue
  set x [place_on_row $inst $x $spine_mid]
}

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------

proc ports {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
  }
  return $names
}

place_pin -pin_name cclk -layer M4 -location "0 $spine_mid" -pin_size {0.024 0.5} -force_to_die_boundary

set west [concat [ports cclk_rst_n] [ports cmd_*] [ports sclk] [ports scan_*]]
set_io_pin_constraint -pin_names $west -region "left:[expr {$spine_low + 1}]-[expr {$spine_high - 1}]"

foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $lane_master} continue
  set lane [lane_of $inst]
  set x_low  [expr {[lindex [$inst getLocation] 0] / double($dbu) + 1}]
  set x_high [expr {$x_low + $lane_width - 2}]
  set edge [expr {$lane < 4 ? "top" : "bottom"}]
  lassign [[$inst findITerm lclk] getAvgXY] found x y
  set y [expr {$lane < 4 ? $die_height : 0}]
  place_pin -pin_name lclk$lane -layer M5 -location "[expr {$x / double($dbu)}] $y" \
    -pin_size {0.024 0.5} -force_to_die_boundary
  set_io_pin_constraint -pin_names [concat [ports lclk${lane}_rst_n] [ports link${lane}_*]] \
    -region "$edge:$x_low-$x_high"
}

place_pin -pin_name txclk -layer M4 -location "$die_width $spine_mid" -pin_size {0.024 0.5} -force_to_die_boundary
set east [concat [ports out_*] [ports txclk_rst_n]]
set_io_pin_constraint -pin_names $east -region "right:[expr {$spine_low + 1}]-[expr {$spine_high - 1}]"
place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.192

write_db $build_dir/2_1_floorplan.odb
