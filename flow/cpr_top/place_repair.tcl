# setup repair on the placement
# The partition's placement repairs timing within global placement. At the
# top the guides are fences there, which would push every buffer made during
# global placement out of them, so the same repair follows once they are gone.
estimate_parasitics -placement
repair_timing_helper -setup
