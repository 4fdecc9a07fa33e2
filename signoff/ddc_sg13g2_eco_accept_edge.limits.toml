# the ECO accept_edge is held to exactly the limits of the released level
include = "signoff/ddc_sg13g2.limits.toml"
