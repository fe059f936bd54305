# Barred cells
#
# Pass FLOW_DONT_USE to make as DONT_USE_CELLS on the command line, because
# the platform assigns DONT_USE_CELLS after the design configuration. SDF*
# and ICG* are allowed for scan and clock gating. DFFHQx4 is barred because it
# has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*
