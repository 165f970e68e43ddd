# Shift mode holds scan enable high
# Only the chains are timed while shifting; capture is covered by the functional mode.
set_case_analysis 1 [get_ports scan_en]
