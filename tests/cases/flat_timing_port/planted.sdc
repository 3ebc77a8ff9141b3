# Mission constraints with a planted port miss

source constraints/tsb_top.func.sdc

# Leave the L2 write valid less than nothing of the period outside, so that its output path
# fails setup whatever the layout, while every path between registers keeps its budget
set_output_delay {*}[at_mean_arrival clk] -max 1000 [get_ports l2_wr_valid]
