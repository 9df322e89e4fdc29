# The metal-only revision is held to the same limits as the base revision.
include = "signoff/xpic.limits.toml"
