# Metal-only patch of release 1.1 for revision 0xec02, applied by flow/eco.tcl. Every gate is a
# spare cell of the release, and every input left out of a gate's list stays on its spare tie.

# 1. ENGINE_READ error count held at 0xffff (u_coef_memory.failed_q)
#
# Release: the counter adds u_output.done_error_q, which enters its carry chain at _065834_/B
# and _065835_/A. New: it adds done_error_q & ~&failed_q, the net _044688_ of the resynthesized
# netlist (an and2 of done_error_q with an or4 of four nand4 over failed_q). No net of the
# release computes an AND of failed_q alone, because every partial product of the chain already
# includes done_error_q, so the sixteen-input detect is built here from two-input spares:
# eight NAND, four NOR, two AND, then an o21ai with A2 tied low as the last NAND. The upper
# half of the detect closes in cluster 6, so that a path crosses between clusters at most twice.
# Spares: centre clusters 2, 6 and 7, the three nearest to the counter (110 to 150 um).
# Nets cut and joined: done_error_q loses _065834_/B and _065835_/A, which join
# eco_error_increment.

set count u_coef_memory.failed_q
eco_gate spare_centre_2_nand2_0 Y eco_count_nand_0 [list A $count\[0\] B $count\[1\]]
eco_gate spare_centre_2_a21oi_0 Y eco_count_nand_1 [list A1 $count\[2\] A2 $count\[3\]]
eco_gate spare_centre_2_nand2_1 Y eco_count_nand_2 [list A $count\[4\] B $count\[5\]]
eco_gate spare_centre_7_nand2_0 Y eco_count_nand_3 [list A $count\[6\] B $count\[7\]]
eco_gate spare_centre_6_a21oi_0 Y eco_count_nand_4 [list A1 $count\[8\] A2 $count\[9\]]
eco_gate spare_centre_6_nand2_0 Y eco_count_nand_5 [list A $count\[10\] B $count\[11\]]
eco_gate spare_centre_7_nand2_1 Y eco_count_nand_6 [list A $count\[12\] B $count\[13\]]
eco_gate spare_centre_6_nand2_1 Y eco_count_nand_7 [list A $count\[14\] B $count\[15\]]

eco_gate spare_centre_2_nor2_0 Y eco_count_and_0 {A eco_count_nand_0 B eco_count_nand_1}
eco_gate spare_centre_2_nor2_1 Y eco_count_and_1 {A eco_count_nand_2 B eco_count_nand_3}
eco_gate spare_centre_6_nor2_0 Y eco_count_and_2 {A eco_count_nand_4 B eco_count_nand_5}
eco_gate spare_centre_6_nor2_1 Y eco_count_and_3 {A eco_count_nand_6 B eco_count_nand_7}

eco_gate spare_centre_2_and2_0 X eco_count_low_full {A eco_count_and_0 B eco_count_and_1}
eco_gate spare_centre_6_and2_0 X eco_count_high_full {A eco_count_and_2 B eco_count_and_3}
eco_gate spare_centre_7_o21ai_0 Y eco_count_not_full {A1 eco_count_low_full B1 eco_count_high_full}
eco_gate spare_centre_7_and2_0 X eco_error_increment {A u_output.done_error_q B eco_count_not_full}

eco_move _065834_ B eco_error_increment
eco_move _065835_ A eco_error_increment

# 2. ID reads 0xec02 (u_ring_node.out_data_q[1:0])
#
# Release: a read of address 0x00 sends 0xec01. The difference between the release and the
# resynthesized next state of out_data_q[0] and [1] is exactly _001687_ & _001669_, where
# _001687_ is address_q == 0 and _001669_ selects the read value in word 2 of the frame. Where
# it is 1, the release gives bit 0 high and bit 1 low, so bit 0 is cleared and bit 1 set there.
# Spares: lane cluster 1, the nearest to the ring node's output register (110 um). The
# multiplexer's A1 stays on its tie-low net as the constant 0.
# Nets cut and joined: out_data_q[0]/D leaves _052670_ for eco_id_bit_0, out_data_q[1]/D
# leaves _056337_ for eco_id_bit_1.

eco_gate spare_lane_1_and2_0 X eco_id_read {A _001687_ B _001669_}
eco_gate spare_lane_1_mux2_0 X eco_id_bit_0 {A0 _052670_ S eco_id_read}
eco_gate spare_lane_1_or2_0 X eco_id_bit_1 {A _056337_ B eco_id_read}

eco_move {u_ring_node.out_data_q[0]$_DFF_PP0_} D eco_id_bit_0
eco_move {u_ring_node.out_data_q[1]$_DFF_PP0_} D eco_id_bit_1
