# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M5 and M6 straps stay sparse to leave tracks for the bus (M6) and the
# north-south traffic (M5). The mesh comes down from M9 and M8 through M7
# straps to M6 and on to M5, one via layer at each crossing. A stack from M8
# straight onto M5 leaves an M6 landing as tall as the M8 strap is wide
# (1.5 um), over the deck's 640 nm limit on the height of an M6 shape, and an
# M7 landing without V7 enclosure on two sides. The M7 straps sit halfway
# between the M5 pairs and snap to the M7 tracks.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 8.1 -snap_to_grid
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 5.4

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays break the deck's V6 and V7 spacing (45 nm) and its
# M8-M9 via rules, so these connections get an explicit cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# The SRAM supply pins are M4 rows across the whole macro. Each macro draws
# 3 mW from rows that only the M5 straps above it reach, so the macro grid
# carries its own dense M5, M6 and M7 straps up to the core grid's M8 mesh.
# With the core grid's sparse M6 and M7 alone, the edge banks, which no M7
# strap crossed, dropped 4.7% and the others 2.4% (sign-off IR check). M5
# takes the next width up from 0.12 um (3.9 ohm/um), and M6 doubles the core
# grid's density, which leaves most M6 tracks over the bank row to the bus.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeregfile_128x64 fakeregfile_64x64} \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid sram -layer M5 -width 0.216 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid sram -layer M7 -width 0.544 -spacing 0.096 -pitch 4.32 -offset 1.08 -snap_to_grid
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid sram -layers {M7 M8} -cut_pitch 0.078
