# Top power grid

set out $::env(TOP_DIR)
read_db $out/2_2_pins.odb

# Connect cells and tiles to the rails
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails of the top's own rows, and M7, M8 and M9 straps over the whole die.
# M9 straps of each net lie 10 um apart, so that every 20 um bump pad
# covers two of its own net.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 1.616 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid top -layer M9 -width 3.2 -spacing 1.8 -pitch 10.0 -offset 1.7

add_pdn_connect -grid top -layers {M1 M2}
# Space the stack's cuts 78 nm apart, since pdngen's default V6 arrays stand
# 34 nm apart against the deck's 45 (70,315 V6.S.1-2-3 markers). One column
# of cuts a stack, on the routing tracks: seven columns made M3 to M6 pads
# 0.5 um wide at every rail under each M7 strap, which cut a quarter of the
# M3 tracks and held the route's last markers (run tile_grid). M4 and M6
# pads are not both put on their tracks: where an M4 track and an M6 track
# lie apart at a rail, pdngen joins the V4 and V5 pads with a 24 nm M5
# piece beside the 46 nm pad, a jog that the deck's M5.AUX.3 (M5 may not
# bend) marks 356 times at the top (run signoff_2a89544). M4 carries 2.5
# times the wire of M6 at the top, so its pads stay on the tracks.
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078 -max_columns 1 -ongrid {M3 M4 M5}
add_pdn_connect -grid top -layers {M7 M8}
# Space the M8 to M9 cuts wider than pdngen's default, which breaks the deck's spacing there
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Tie the M7 straps to the tiles' M6 supply pins. The cut pitch is widened
# because pdngen's default V6 arrays break the deck's cut spacing. The halo
# is one row tall, since a taller one took the vias off the first rail of
# the rows beside each tile.
define_pdn_grid -name tile -macro -cells grs_tile -voltage_domains CORE -halo {1.08 0.27 1.08 0.27}
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078

pdngen

write_db $out/2_3_pdn.odb
