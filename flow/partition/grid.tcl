# Partition power grid: the standard-cell grid and the SRAM grids
# Sourced by the grid stage, and by the drop estimate to judge a grid on an older layout.

# M5 strap pitch of the standard-cell grid. At 5.4 um the drop reached 0.57% (VDD) and 0.59% (VSS) at a
# clock buffer beside an SRAM column; at 2.7 um the drop estimate on that layout fell by half.
# The drop estimate may set ::grid_m5_pitch to try another pitch.
set m5_pitch [expr {[info exists ::grid_m5_pitch] ? $::grid_m5_pitch : 2.7}]

# Build the standard-cell grid, with its M6 straps as the partition's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Cross each SRAM's M4 supply pins with M5 straps, joined to the M6 straps above
define_pdn_grid -name sram -macro -cells {fakeram.*} -halo {0.5 0.5 0.5 0.5} -voltage_domains CORE
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
