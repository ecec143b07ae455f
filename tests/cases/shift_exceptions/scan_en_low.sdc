# scan_en low, as in a capture pulse, so the lane registers read D.
set_case_analysis 0 [get_ports scan_en]
