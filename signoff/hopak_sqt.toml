# HOPAK-SQT sign-off configuration; the variant selects the outline
include = "signoff/hopak_sqt_block.toml"
name = "hopak_sqt-$variant"
design = "design.json"

[vars]
variant = "base"

[files]
synth = "build/synth/hopak_sqt.v"
def = "build/layout/$variant/final.def"
gds = "build/layout/$variant/final.gds"

# A stream command enters within 41 cycles of being taken under line-rate traffic (interface,
# FIFOs and arbitration), and the bench reports the longest wait that it measured while the
# traffic around a command kept to line rate.
[[goal]]
figure = "bench_max_line_rate_command_wait_cycles"
max = 41

# The entry rule of release 1.0 must stay caught: with it, a stream command can wait without
# bound under line-rate traffic.
[[fault]]
patch = "tests/cases/entry_rule_1_0.patch"
fails = "bench"
