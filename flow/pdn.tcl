# ==============================================================================
# pdn.tcl : power grid from the M1 rails to the M9 pins
# ==============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Standard cell grid
# ------------------------------------------------------------------------------
# The supplies come from the chip above on M9, so its straps are the block pins.
# M8 and M9 carry no signals and are filled to about 30 % per net at the
# widest M8 strap (2.0 um), since sign-off reads them at 0.4 ohm a square and the
# bump currents must spread along them to the straps below.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40  -offset 1.50
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40  -offset 1.50
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.160 -pitch 5.40  -offset 2.70
add_pdn_stripe -grid core -layer M8 -width 2.000 -spacing 1.240 -pitch 6.48  -offset 1.62
add_pdn_stripe -grid core -layer M9 -width 2.000 -spacing 1.240 -pitch 6.48  -offset 1.62

# pdngen's own via arrays break the V6 and V8 spacing rules of the kit, so the
# cuts between M6 and M7 and between M8 and M9 get explicit pitches.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# Macro grid
# ------------------------------------------------------------------------------
# The SRAM supplies are M4 bars across the whole macro, reached by M5 straps.
define_pdn_grid -macro -cells $macros -name macros -voltage_domains CORE \
    -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid macros -layer M5 -width 0.120 -spacing 0.072 -pitch 2.16 -offset 1.00
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
