# setup repair buffers long nets again and leaves a few of them over their
# slew limit, so the electrical repair runs once more and setup repair after
# it, without new buffers, before legalizing
repair_design
repair_timing -setup -skip_buffering
detailed_placement
estimate_parasitics -placement
