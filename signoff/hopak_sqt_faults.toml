# Planted faults that the bench must catch

# The entry rule of release 1.0 must stay caught: with it, a stream command can wait without
# bound under line-rate traffic.
[[fault]]
patch = "tests/cases/entry_rule_1_0.patch"
fails = "bench"

# Writing an SRAM word only when it changes invites these mistakes in the enables of release
# 1.4. Counter words: each enable on a wrong class, the in-order word without FIRST, and the
# counter class taken from stage6_class, one op ahead of the counter write.
[[fault]]
patch = "tests/cases/enable_in_order_class.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/enable_in_order_first.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/enable_loss_class.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/enable_duplicate_class.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/enable_reordered_class.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/enable_late_class.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/enable_counter_next_class.patch"
fails = "bench"

# Clear terms: a clear, a read-and-clear or the sweep that leaves a word unwritten.
[[fault]]
patch = "tests/cases/enable_state_clear.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/enable_window_clear.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/enable_in_order_clear.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/enable_loss_clear.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/enable_duplicate_clear.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/enable_reordered_clear.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/enable_late_clear.patch"
fails = "bench"

# State words: a record class left out of the SEQ, FLAGS or window enable, and FLAGS held back
# at the fill limit.
[[fault]]
patch = "tests/cases/enable_state_first.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/enable_window_first.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/enable_window_reordered.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/enable_flags_fill_limit.patch"
fails = "bench"

# High byte word: the op term or one of its legs dropped, the old bit taken from the wrong
# place, the carry judged from the macro's count, and the carry without the clear.
[[fault]]
patch = "tests/cases/enable_bytes_high_op_term.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/enable_bytes_high_clear_leg.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/enable_bytes_high_sweep_leg.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/enable_bytes_high_wrong_bit.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/enable_bytes_high_read_carry.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/enable_bytes_high_carry_alone.patch"
fails = "bench"

# Put-back writes: a gated word written again with the value that the macro holds. Nothing at the
# ports changes, so only the SRAM model's write check can catch them.
[[fault]]
patch = "tests/cases/put_back_duplicate_write.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/put_back_high_write.patch"
fails = "bench"

# Interface outcomes: frame-end entries of errored and unknown frames, ERRORED_FRAMES of unknown
# streams and of dropped records, the clear edge before tracking and behind a cut command, BUSY at
# the write's own edge, and a statistics counter that moves half a cycle early.
[[fault]]
patch = "tests/cases/frame_end_entry_errored.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/errored_frames_known_streams.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/errored_frames_record_dropped.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/clear_statistics_before_tracking.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/clear_statistics_after_cut_command.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/status_busy_early.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/statistics_counter_early.patch"
fails = "bench"

# A command's entry cycle one cycle late.
[[fault]]
patch = "tests/cases/command_entry_late.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/command_take_after_tracking.patch"
fails = "bench"
