source flow/scripts/open.tcl
read_db $::env(BUILD_DIR)/2_floorplan.odb

# CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELL GRID
# Rails and the M5 and M6 straps serve the top's cells in the strip, the
# spine and the channels, and pdngen cuts them at the banks, whose abstracts
# block M1 to M6. M7 carries no supply so that it stays free for the top's
# signals above the banks. The M5 straps run to the die edge, because
# trimmed at the last M6 strap they left the top row's VSS rail fed only
# along M1 and M2, with a drop of 63.6 mV at the north-east corner.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 -extend_to_boundary
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# TOP STRAPS
# M8 and M9 cover the whole die. M9 runs across the M6 straps of the top
# and of the banks and reaches both by stacked vias. pdngen drops a stacked
# via wherever an M8 strap of either net lies in its path, and the banks'
# M6 pins repeat every 5.4 um in two phases, because the north banks are
# 78.048 um up. The M8 straps are therefore narrow (0.48 um, below the
# wide-metal spacing rule) and sit in the gaps that both phases leave, VDD
# at 2.199 um and VSS at 4.899 um above each multiple of 5.4 um.
add_pdn_stripe -grid core -layer M8 -width 0.48 -pitch 5.4 -offset 1.929 -nets VDD
add_pdn_stripe -grid core -layer M8 -width 0.48 -pitch 5.4 -offset 4.629 -nets VSS
# Each net has an M9 strap every 5.4 um, 1.1 um apart, which keeps M9's 1 um
# spacing for wide straps and doubles the stacks into each bank. With one
# strap every 10.8 um per net, the south banks dropped 3.2%.
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.0
# The default via arrays above M6 break the cut spacing rules, so the cut
# pitch is set. A stack from M6 to M9 leaves an M7 pad as wide as its via
# array, which across a whole M9 strap is 1.6 um against M7's maximum width
# of 0.64 um, so the stacks take 4 columns of cuts.
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch 0.114 -max_columns 4
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# BANK GRID
# Each bank brings its supply as M6 pins, which are joined to the M9 straps
# above it.
define_pdn_grid -name bank -macro -cells brc_bank -voltage_domains CORE
add_pdn_connect -grid bank -layers {M6 M9} -cut_pitch 0.114 -max_columns 4

pdngen

write_db $::env(BUILD_DIR)/2_pdn.odb
