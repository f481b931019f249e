add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid, supply pins on the M7 straps
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the default via arrays between M6 and M7 break the V6 spacing rule of the
# deck, so the cuts are spread to a 78 nm pitch
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# macros
# The SRAM supply pins are M4 rails. The core M5 straps cross every macro
# and are joined to the rails here.
define_pdn_grid -name macros -voltage_domains CORE -macro \
    -cells {fakeram_256x128 fakeram_32x46 fakeregfile_128x64} \
    -orient {R0 MY} -halo {1 1 1 1}
add_pdn_connect -grid macros -layers {M4 M5}
