# Setup and hold are repaired on extracted parasitics, rerouting what changes.
# Input ports need most of the hold buffers, since their minimum delay is 0.
repair_routed_timing -hold_margin $::hold_margin \
  -extract_args [list -ext_model_file $::platform/rcx_patterns.rules]
