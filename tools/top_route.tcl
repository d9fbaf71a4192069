# laypnr's repair also buffers nets against crosstalk from their neighbours,
# which no limit of the project asks for. at the top, with wide buses over
# the tiles, that put 128,000 buffers into the global route's repair and
# overflowed the rows, so those cures are turned off. the setting is kept in
# the database for the later steps.
set_signoff_parts -noise_cures 0
