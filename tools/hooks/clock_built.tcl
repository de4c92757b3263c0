# laypnr's tree builder spends skew on setup paths unless -max_skew bounds it,
# which left 58 ps between neighbouring flops at FF and thousands of hold
# buffers on the scan chains. The tree is built again with a bound.
clock_tree_synthesis -buf_list $::clock_buffers -root_buf $::clock_root_buffer -max_skew 20
set_propagated_clock [all_clocks]
