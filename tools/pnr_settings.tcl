# Settings of the place-and-route tool that OpenROAD has no command for.

# NOISE CURES
# Repair would otherwise buffer nets into and over the slices against
# crosstalk, which no limit of the specification asks for (38,296 buffers at
# the top's global-route repair).
set_signoff_parts -noise_cures 0
