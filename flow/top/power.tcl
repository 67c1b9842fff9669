# ==========================================================================
# power.tcl  power grid of the top
# ==========================================================================

source [file dirname [info script]]/load.tcl

# --------------------------------------------------------------------------
# Supplies
# --------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# --------------------------------------------------------------------------
# Core grid
# --------------------------------------------------------------------------

# M6 crosses the lanes' M5 strap pins, and M7 to M9 carry the current from
# the bumps. M8 and M9 are 1.6 um wide with VDD and VSS 4 um apart, so
# every 16 um bump pad covers at least one strap of its own net.
define_pdn_grid -name core -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.16 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 2.4   -pitch 8.0  -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 2.4   -pitch 8.0  -offset 2.0

# Cut pitches on V6 and V8 keep the via arrays inside the deck's spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# --------------------------------------------------------------------------
# Lanes
# --------------------------------------------------------------------------

# The rows stop 1.08 um from the lanes, so a core grid halo of that size
# ends the straps short of the outermost rail on each side of the spine,
# which then reached the grid only 150 um away. The halo is made smaller.
define_pdn_grid -macro -cells hca_lane -name lane -halo {1.0 0.95 1.0 0.95}
add_pdn_connect -grid lane -layers {M5 M6}

# --------------------------------------------------------------------------
# Packet buffer
# --------------------------------------------------------------------------

# The banks bring VDD and VSS out as M4 bars, so M5 straps are laid over
# each bank to reach the M6 grid.
define_pdn_grid -macro -cells fakeram_256x128 -name bank -halo {1.0 1.08 1.0 1.08}
add_pdn_stripe -grid bank -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid bank -layers {M4 M5}
add_pdn_connect -grid bank -layers {M5 M6}

pdngen

write_db $build_dir/2_2_power.odb
