# eqm_top power grid: rails on M1 and M2, straps from M5 to M9, a grid of straps over each memory
# from M5 to M7, and the partitions' M6 supply pins joined from M7

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
# Straps on M5 and M6 stop at the partitions, which keep M1 to M6 for themselves, and M7 crosses them.
# M5 runs at 3.24 um, so that no rail carries the current of a cluster of strong buffers more than
# 1.6 um to a strap.
# M8 runs at a quarter of the M9 pitch: it carries no signals, and its vias land on the M7 straps, so
# the extra straps cost no routing track and spread each bump's current to the memories around it.
# M9 keeps its pitch, because the bumps stand on every second M9 strap of each rail.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 3.24 -offset 1.62
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 6.48 -offset 3.24
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.80 -offset 2.70
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.000 -pitch 5.40 -offset 5.40
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.000 -pitch 21.60 -offset 5.40
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The stock via arrays between M6 and M7 and between M8 and M9 stand too close for the kit's
# spacing rules, so their cuts get a wider pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Register files and link banks
# Each of these 8.36 um memories draws up to 9 mA through its M4 supply stripes, which alternate
# VSS and VDD every 0.384 um. M6 straps lie over every fourth stripe of their own net, so that each
# M4 to M6 connection is one stacked via, and two M7 pairs take the current up to every M8 strap
# that crosses the memory. The straps keep 0.5 um clear of the signal pin edge.
define_pdn_grid -name narrow_memories -voltage_domains CORE -macro \
    -cells {fakeregfile_128x64 fakeram7_256x32} -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid narrow_memories -layer M5 -width 0.120 -spacing 0.072 -pitch 1.152 -offset 0.576
add_pdn_stripe -grid narrow_memories -layer M6 -width 0.288 -spacing 0.096 -pitch 3.072 -offset 0.816
add_pdn_stripe -grid narrow_memories -layer M7 -width 0.544 -spacing 0.128 -pitch 4.32 -offset 1.08
add_pdn_connect -grid narrow_memories -layers {M4 M5}
add_pdn_connect -grid narrow_memories -layers {M5 M6}
add_pdn_connect -grid narrow_memories -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid narrow_memories -layers {M7 M8}

# Data banks
# The same stack at half the density: a bank spreads its 7 mW over 33 x 84 um, and its M7 keeps
# the pitch of the core's.
define_pdn_grid -name data_banks -voltage_domains CORE -macro -cells fakeram7_256x256 \
    -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid data_banks -layer M5 -width 0.120 -spacing 0.072 -pitch 4.608 -offset 0.576
add_pdn_stripe -grid data_banks -layer M6 -width 0.288 -spacing 0.096 -pitch 6.144 -offset 0.816
add_pdn_stripe -grid data_banks -layer M7 -width 0.544 -spacing 0.128 -pitch 10.80 -offset 2.70
add_pdn_connect -grid data_banks -layers {M4 M5}
add_pdn_connect -grid data_banks -layers {M5 M6}
add_pdn_connect -grid data_banks -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid data_banks -layers {M7 M8}

# Partitions: their M6 supply pins are joined from the M7 straps that cross them
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells eqm_port -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
