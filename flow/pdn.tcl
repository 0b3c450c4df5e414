# Power grid: M1 and M2 rails, M5 and M6 as stock over logic and macros, then M7, and M8 and M9 as the block's supply pins

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDPE$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDCE$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSSE$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M6 is the only east-west signal layer over the state SRAMs, so its straps keep the stock width and pitch there too.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 to M9 carry the current from the bumps sideways. At about 4 W/mm2 the drop is mostly lateral, so M8
# and M9 are nearly solid, at the deck's largest width and spacing for wide metal, and M7 is doubled
# against stock.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 1.0 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's default via arrays above M6 break the deck's cut spacing, hence the cut pitches.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grid
# The SRAM supply pins run east-west on M4 under the core grid's M5 straps.
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 R180 MX MY} -halo {1.08 1.08 1.08 1.08} -default
add_pdn_connect -grid macros -layers {M4 M5}
