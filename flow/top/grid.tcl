# Top power grid: cell rails, straps, the M8 and M9 mesh and the macro grids
# Sourced by the grid stage, and by the drop estimate to judge a grid on an older layout.

# Mesh pitches of each rail. The sign-off's drop analysis feeds each partition's power into its
# pin straps at the partition's centre, so the M7 straps over the partitions and the M8 and M9
# mesh above carry it there. With M7 at 10.8 um and M8 and M9 at 10.8 um, where a 16 um bump pad
# covered one VDD strap, the drop reached 4.6% on VDD against 2.5%. With M8 and M9 at 5.4 um every
# pad covers three straps of its rail, and M7 at 3.6 um spreads the partitions' current; the drop
# estimate put the worst partition at 1.9%. The drop estimate may set the ::grid_ variables.
set mesh_pitch [expr {[info exists ::grid_mesh_pitch] ? $::grid_mesh_pitch : 5.4}]
set m7_pitch [expr {[info exists ::grid_m7_pitch] ? $::grid_m7_pitch : 3.6}]
set mesh_width [expr {[info exists ::grid_mesh_width] ? $::grid_mesh_width : 1.6}]

# Build the cell rails and straps of the strips, channels and margins, and the mesh above
# M1, M2, M5 and M6 stop at the partitions, whose M1 to M6 are their own; M7 crosses them.
# The cut pitches keep the vias above M6 at the deck's spacing.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing [expr {$m7_pitch / 2 - 0.544}] -pitch $m7_pitch -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] -pitch $mesh_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] -pitch $mesh_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Drop the M7 straps onto each partition's M6 supply pins
define_pdn_grid -name partition -macro -cells {join_partition} -voltage_domains CORE
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

# Cross each staging macro's M4 supply pins with M5 straps, joined to the M6 straps above
define_pdn_grid -name staging -macro -cells [list $staging_macro] -halo {0.5 0.5 0.5 0.5} -voltage_domains CORE
add_pdn_stripe -grid staging -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid staging -layers {M4 M5}
add_pdn_connect -grid staging -layers {M5 M6}

pdngen
