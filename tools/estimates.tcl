# the router's estimates of wire delay follow the kit's extraction rules, so
# that repair before routing reads the clock and data wires as sign-off's
# extraction will
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
