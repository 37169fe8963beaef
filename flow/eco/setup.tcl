# Settings of the spares and hold repair stage

# Spares: clusters on tiles of at most this size, about this share of the cells
set afc_spare_tile 40.0
set afc_spare_share 0.01

# Hold repair on the sign-off's parasitics, with room above the target of 3 ps
# at FF for the reroute of the touched nets
set afc_eco_hold_margin 6
