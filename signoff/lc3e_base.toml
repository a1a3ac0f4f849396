# ============================================================================
# lc3e_base.toml : base database at 115.2 MHz
# ============================================================================

# Modes
[[mode]]
name = "func"
sdc = ["flow/constraints/lc3e.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/lc3e.sdc"]
