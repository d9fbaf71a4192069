# hold repaired once more on the extracted wires of the routed level, padding
# only the ends that miss the margin and keeping the setup margin; the repair
# routes and extracts its own changes. slew and load are left to the repair
# at global route, but the cells that this repair grows are kept in limits.
# setup repair here rebuilds no logic, which could tie a port's net to a gate.
repair_routed_timing -setup_margin $::env(ROUTED_SETUP_SLACK_MARGIN) -hold_margin $::env(ROUTED_HOLD_SLACK_MARGIN) \
  -hold_args {-hold_missed_only} -repair_args {-skip_pin_swap} -skip_design \
  -extract_args "-ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules"
