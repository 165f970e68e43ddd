# Functional mode holds scan enable low
# Scan is inserted after synthesis and idle in this mode, so shift paths are not timed.
set_case_analysis 0 [get_ports scan_en]
