# Every net is extracted exactly for the timer. The routed repair prices only
# the nets that can decide timing exactly and reads the others quickly; at
# route run 37 of the top that quick reading put 3 pins at the slew limit,
# where a full extraction puts 58 over it.
extract_parasitics -for_timing -exact -ext_model_file $::platform/rcx_patterns.rules
