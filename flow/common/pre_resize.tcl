# scan_en is freed so that the resizer buffers its loads, which it skips under case analysis
unset_case_analysis [get_ports scan_en]
