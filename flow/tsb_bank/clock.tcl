# Bank clock settings

# Estimate clock wires on M5, where the tree will run
set_wire_rc -clock -layer $clock_wire_layer

# Give the ideal clock the slew of a built tree, so placed timing is not optimistic
set_clock_transition 30 [all_clocks]
