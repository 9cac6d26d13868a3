# Power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Center an M8 and M9 pair under each bump row and column, and one more halfway
# Bumps stand BUMP_PITCH apart from half a pitch inside the die, VDD and VSS in a checkerboard, so
# every bump finds a strap of its net within its pad. The offset counts to the first strap's center.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set core_bottom [expr {double([[$block getCoreArea] yMin]) / $dbu}]
set bump_pitch $::env(BUMP_PITCH)
set top_width 1.6
set top_spacing 1.6
set top_pitch [expr {$bump_pitch / 2.0}]
set pair_half [expr {($top_width + $top_spacing) / 2.0}]
set m9_offset [expr {$bump_pitch / 2.0 - $pair_half - $core_left}]
set m8_offset [expr {$bump_pitch / 2.0 - $pair_half - $core_bottom}]

# Build the core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.576 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $top_width -spacing $top_spacing -pitch $top_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $top_width -spacing $top_spacing -pitch $top_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default V6 array spaces its cuts 34 nm apart and the rule deck wants 45 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
# The default V8 array fails the GDS wire check.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Strap the macros
# Each SRAM's M4 supply pins are strapped from M5, which the core grid carries over the macro.
define_pdn_grid -name sram -voltage_domains CORE -macro -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0} -default
add_pdn_connect -grid sram -layers {M4 M5}
