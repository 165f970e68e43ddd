# Top power grid (PDN_TCL)
# Rows get M1 and M2 rails under M5 and M6 straps; M8 and M9 carry power
# over the whole die and drop onto every slice's M5 pins through the macro grid.

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells and top straps
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 0.4 -pitch 20.0 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 0.4 -pitch 20.0 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# V6 and V7 at the stock via pitch break the deck's spacing rule.
add_pdn_connect -grid top -layers {M6 M8} -cut_pitch {0.078 0.078}
# V8 likewise needs a wider cut pitch.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Slices: their M5 supply pins meet the M8 straps
define_pdn_grid -name slices -voltage_domains CORE -macro -cells cte_slice -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid slices -layers {M5 M8} -cut_pitch {0.078 0.078}
