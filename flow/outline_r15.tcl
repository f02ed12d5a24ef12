# 1.5:1, the specification's outline
set die_width 2300.0
set die_height 1535.0

# back-to-back gaps of the macro column, south to north, in um
set gap_pair3_pair2 10.0
set gap_pair2_coef 10.0
set gap_coef_pair1 10.0
set gap_pair1_pair0 10.0

# one slice row per bit
set slice_pitch_rows 1
set slice_pitch_bits 1
set coef_bytes_per_row 8
set copies_per_row 6

# clock tree insertion limit at the slow corner
set clock_max_insertion 2.1

# tree wires as long as the builder draws them
set clock_buffer_distance none
