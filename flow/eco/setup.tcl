# ECO settings of release 1.3

# Spares: clusters on tiles of at most this size, about this share of the cells
set afc_spare_tile 40.0
set afc_spare_share 0.01

# Hold repair on the sign-off's parasitics. Release 1.2 met hold at FF by 1.0
# ps in the slice and 2.4 ps in the top, and the target is 3 ps.
set afc_eco_hold_margin 6
