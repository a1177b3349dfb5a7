# Power grid

source flow/scripts/setup.tcl
read_db $results/2_3_pins.odb

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid with the supply pins on M7
# M7 straps alternate VDD and VSS every 5.4 um, so each of the chip's M8 straps meets a strap of its own net
# every 10.8 um.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7

# Connect the core grid layers
# The default V6 array puts cuts 34 nm apart, under the deck's 45 nm, so the M6 to M7 cuts get a wider pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# Build the macro grids over the M4 supply pins
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE -halo {2.16 2.16 2.16 2.16}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

# Build the grid
pdngen

# Feed the rails that the macro halos cut off and the check-bit macros
source flow/scripts/pdn_feed.tcl
puts "Fed [feed_cut_rails] rail crossings"
puts "Fed [feed_small_macros fakeram7_64x28 21600] M6 straps over the check-bit macros"

# Save the grid
write_db $results/2_4_pdn.odb
puts "Wrote $results/2_4_pdn.odb"
