# Kept registers whose next state the read-error patch changes, as patterns of
# their names in the synthesized netlist. The new registers are found by name.
# The sign-off's equivalence check proves that nothing else changed.

# capture and shift of AXI_STATUS in the TAP's data register
u_bist\.u_tap\.dr_shift\[[0-8]\]\$.*
