# Wire estimates follow the kit's extraction rules, so that placement and
# the tree see the delays that the routed design will show.
set_extraction_rules_file $::platform/rcx_patterns.rules
