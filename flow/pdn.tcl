# ============================================================================
# pdn.tcl    Power grid, rails to the M9 supply pins
# ============================================================================

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# Each rail may drop 12.6 mV (2% of 0.63 V) from the M9 supply pins. M7 to
# M9 are at 10.8 um so that a strap crosses every macro, because at 21.6 um
# the tag macros fell between two M7 straps and drew their current over
# 10 um of M6.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M5 at 5.4 um keeps the clock trunk buffers in the 14 um macro channels
# within 3 um of a strap, because their current on the M1 and M2 rails
# gave most of the drop there.
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 0.4   -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 0.4   -pitch 10.8 -offset 5.4

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default V6 and V8 arrays break the cut spacing rules of the deck, so the
# cut pitch is set by hand on these two connections. The V6 arrays stood
# 34 nm apart where the rule wants 45 nm (V6.S.1-3), so their x pitch is
# widened to 0.34 um.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------

# The SRAM supply pins are M4 stripes across the full width, so M5 straps
# over each macro pick them up and land on the core M6 straps. Their 2.7 um
# pitch halves the M4 and M5 run to each V5 pair, which carries a 3 mW macro
# through only two cuts.
define_pdn_grid -name macros -macro -voltage_domains CORE \
  -cells {fakeram_256x128 fakeram7_128x64} -halo {2.0 2.0 2.0 2.0}

add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.35
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
