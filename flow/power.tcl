# power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap5_width -spacing [expr {$strap5_pitch / 2 - $strap5_width}] -pitch $strap5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $strap6_width -spacing [expr {$strap6_pitch / 2 - $strap6_width}] -pitch $strap6_pitch -offset 0.5 -starts_with POWER
# each M8 strap lies midway between two M6 straps (offsets are to strap centres), because the
# generator builds no stack from M5 to M8 through an M6 strap
set mesh8_offset [expr {0.5 + $strap6_pitch / 4 + $strap6_pitch}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing [expr {$strap6_pitch / 2 - $mesh_width}] -pitch $mesh8_pitch -offset $mesh8_offset -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing [expr {$mesh9_pitch / 2 - $mesh_width}] -pitch $mesh9_pitch -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the mesh comes down by stacks from M8 to M5, because M6 and M8 run alike and a stack from M9 to M6
# would cross the M8 straps of the other net. Via arrays at the default cut pitch break the V6 and V8 spacing rules,
# and a stack as tall as the M8 strap leaves M6 pads over the 640 nm height that M6 allows, so it has three rows.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.114 -max_rows $stack_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macro grid
# the macros' M4 supply pins run east to west, so M5 straps cross them
define_pdn_grid -name macros -macro -cells {fakeram_256x128} -voltage_domains CORE -orient {R0 R180 MX MY} \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

# the register files get denser M5 straps of their own, clear of the signal pins on the macro's outer edge,
# which reach the M6 straps and, by stacks of their own, the M8 mesh. The static drop peaks there at 900 MHz,
# since the core straps cross each 8.4 um macro only once or twice. The core's straps stop at the macro's halo,
# and without the stacks the feed came sideways along M6 and the drop doubled.
define_pdn_grid -name register_files -macro -cells {fakeregfile_64x64} -voltage_domains CORE -orient {R0 R180 MX MY} \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid register_files -layer M5 -width $strap5_width -spacing [expr {$rf_strap_pitch / 2 - $strap5_width}] \
  -pitch $rf_strap_pitch -offset $rf_strap_offset -number_of_straps $rf_straps
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}
add_pdn_connect -grid register_files -layers {M5 M8} -cut_pitch 0.114 -max_rows $stack_rows

pdngen
