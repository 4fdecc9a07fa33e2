# the ECO accept_edge is held to exactly the limits of the released level
include = "signoff/ddc_asap7.limits.toml"
