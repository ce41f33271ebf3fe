# scan_en changes only in shift, but the resizer leaves a net under case analysis alone, so its
# 2,600 loads are buffered with the enable free
unset_case_analysis [get_ports scan_en]
