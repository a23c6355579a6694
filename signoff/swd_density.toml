# The kit's density rules on the final layout, run once with its own output folder:
#   signoff run signoff/swd_density.toml --only drc --out build/signoff_density
# The block carries no fill of its own beyond filler cells, so this run tells the chip whether its
# fill must cover the block.
include = "signoff/swd.toml"
name = "swd"

[decks]
density = true
