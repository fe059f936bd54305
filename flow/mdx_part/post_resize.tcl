# Partition after placement repair

# Repair setup before legalisation
# Hold waits for the clock tree: with ideal clocks every scan shift path
# would take a buffer here.
repair_timing_helper -setup
