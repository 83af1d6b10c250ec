# Planted faults that the bench must catch

# The entry rule of release 1.0 must stay caught: with it, a stream command can wait without
# bound under line-rate traffic.
[[fault]]
patch = "tests/cases/entry_rule_1_0.patch"
fails = "bench"
