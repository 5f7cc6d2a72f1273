# compact outline: release 1.0's design in a 3:2 core at 64% starting utilization

# the core of the rule sqrt(1.5 A / 0.64) on release 1.0's area at its RTL freeze, 6,946 um2, frozen as
# 127.602 x 85.050 um so that rounding on a later count cannot add a row (die 129.762 x 87.210 um)
export MFP_UTILIZATION = 0.64
export MFP_CORE_SITES = 2363
export MFP_CORE_ROWS = 315

# the macro columns, channels and halos take 2,652 um2 of the rows, so the cells stand at about 0.65 of
# what is left before the tree and repair; placement's target leaves them room to spread
export PLACE_DENSITY = 0.70
