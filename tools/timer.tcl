source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# a gate with two inputs on one net is timed input by input, as OpenSTA times
# it at sign-off. the joint model read such a gate in the tile up to 7 ps
# slower (OA332x1 with A2 and A3 on one net).
set_joint_inputs 0
