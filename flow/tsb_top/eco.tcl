# Top level netlist edits in the layout

# Swap the top's own flops for scan flops; the banks carry theirs
swap_scan_flops scan_en
