# Repairs on global routes buffer nets over and into the tiles against
# crosstalk, which no limit asks for; that took 13,477 buffers at the top
# and left global routing overflowed.
set_signoff_parts -noise_cures 0
