# Planted faults that the bench must catch

# The entry rule of release 1.0 must stay caught: with it, a stream command can wait without
# bound under line-rate traffic.
[[fault]]
patch = "tests/cases/entry_rule_1_0.patch"
fails = "bench"

# Writing an SRAM word only when it changes invites these mistakes, and the bench must catch
# each before a gated design is built: a counter word dropped on its own class, the loss word
# on a loss, the high byte word on a carry, FLAGS at the fill limit, a clear, a read-and-clear
# or the sweep that keeps old words, and counter writes that take the next op's class.
[[fault]]
patch = "tests/cases/gate_in_order_word.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/gate_duplicate_word.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/gate_reordered_word.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/gate_late_word.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/gate_loss_word.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/gate_bytes_high_carry.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/gate_flags_fill_limit.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/gate_host_clear.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/gate_read_clear.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/gate_sweep.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/gate_next_class.patch"
fails = "bench"
