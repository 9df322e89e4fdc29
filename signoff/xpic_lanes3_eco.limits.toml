# The speed grade's ECO revision is held to the limits of the speed grade.
include = "signoff/xpic_lanes3.limits.toml"
