# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, M5 straps upright and M6 straps across. The supply
# pins are the M6 straps, which the strip's M7 straps land on.
# The M5 straps stand 2.7 um apart, since at 5.4 um the rails between
# them dropped 1% at the memories' neighbours.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MEMORY GRID
# The memories' supply pins are horizontal M4 bars across the whole macro.
# M5 straps at a tighter pitch cross every bar and carry it up to the M6
# straps of the core grid. At 2.16 um the register files' own VSS dropped
# 7.5 mV (1.07%), most of it in the single V4 and V5 cuts of each crossing,
# so the pitch is halved to double the crossings under each macro.
set memory_cells {fakeregfile_32x46 fakeregfile_128x64 fakeregfile_64x64 fakeram7_128x64}
define_pdn_grid -name memories -macro -cells $memory_cells -voltage_domains CORE \
    -orient {R0 MY} -halo {1.0 0.54 1.0 0.54} -grid_over_boundary
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.6
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
