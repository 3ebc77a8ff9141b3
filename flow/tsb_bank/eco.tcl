# Bank netlist edits in the layout

# Swap the flops for scan flops on the partition's scan enable
swap_scan_flops scan_en
