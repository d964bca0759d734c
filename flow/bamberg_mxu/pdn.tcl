source $::env(TOP_SCRIPTS)/grid.tcl

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 follow the rows, M5 straps feed the rows in the channels, and the M8 and M9 mesh spans the
# whole L above the signal layers. M8 pairs run at a sixth of the place pitch and are centred on the
# horizontal channels, so every channel's M5 straps meet M8 inside the channel, because the tiles cut
# them off from the rest.
# At a quarter of the place pitch (21.7 um), the M5 straps carried current up to 10.8 um to the next M8
# pair, and the static drop reached 2.6% (at most 2%) in the pin channel between the west SRAM
# columns, with the tiles' and SRAMs' power drawn through the same straps. OpenROAD's own analysis of
# a trial placement, with the tiles' and SRAMs' power added, gave 2.3% on VDD and 2.2% on VSS at a
# quarter, 1.2% and 1.5% at a sixth (14.4 um), and 1.1% and 1.4% at an eighth. A sixth keeps more of
# M6 and M7 free of via stacks for signals.
set mesh_width 1.6
set mesh_spacing 0.8
set mesh_division 6
set mesh_pitch [expr {$pitch / $mesh_division}]
set pair_offset [expr {-$mesh_width - $mesh_spacing / 2}]
set mesh_offset_y [expr {fmod($tile_side + $channel / 2 + $pair_offset + $mesh_division * $mesh_pitch, $mesh_pitch)}]
set mesh_offset_x [expr {fmod($tile_side + $channel / 2 + $pair_offset + $mesh_division * $mesh_pitch, $mesh_pitch)}]

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $core_m5_pitch -offset $core_m5_offset
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset $mesh_offset_y
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset $mesh_offset_x

# Cut pitches keep the V6 and V7 arrays at 46 nm and the V8 arrays at 74 nm spacing. The default
# arrays break the kit's via spacing rules. The M5-to-M8 stacks have eight rows of cuts at most: their
# M6 and M7 pads then stand 0.58 to 0.6 um tall. Across the whole 1.6 um M8 strap, the M6 pads broke
# M6.W.2 (M6 at most 640 nm tall) and the top cut of some V7 arrays lacked M7 enclosure (V7.M7.EN.1).
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# TILE GRID
# The tile's own straps are its M5 pins, reached from M8 by stacked vias.
define_pdn_grid -name tile -voltage_domains CORE -macro -cells mxu_tile -grid_over_pg_pins
add_pdn_connect -grid tile -layers {M5 M8} -cut_pitch 0.078 -max_rows 8

# SRAM GRID
# The SRAM rails run east-west on M4. M5 straps cross them and rise to M8.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x64 -halo {1 1 1 1}
add_pdn_stripe -grid sram -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $sram_m5_pitch -offset $sram_m5_offset
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch 0.078 -max_rows 8
