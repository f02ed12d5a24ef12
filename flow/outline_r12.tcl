# 1.19:1 derivative, 2,050 x 1,720 um and 451 rows
set die_width 2050.0
set die_height 1720.0

# Each pair's channel stands at the middle of its slice band, so the pairs move apart and the gaps
# between them widen. The gaps hold no logic.
set gap_pair3_pair2 58.0
set gap_pair2_coef 46.0
set gap_coef_pair1 42.0
set gap_pair1_pair0 58.0

# The accumulator columns narrow to about 128 um, so a slice takes five rows for every four bits
# and a copy row five registers, which keeps a column row near the 1.5:1 block's density.
set slice_pitch_rows 5
set slice_pitch_bits 4
set coef_bytes_per_row 4
set copies_per_row 5

# the farthest register lies about 100 um farther from the clock pin than in the 1.5:1 block
set clock_max_insertion 2.2

# The builder joined clock gates up to 920 um apart on one net of this tree, and the far gates read
# 0.146 ns of clock slew at slow in the sign-off timer, so no tree wire may run over 400 um.
set clock_buffer_distance 400.0
