# ============================================================================
# lc3e.toml : sign-off configuration of the encoder
# ============================================================================

include = "signoff/lc3e.limits.toml"
design = "design.json"

[files]
synth = "build/synth/lc3e.synth.v"
def = "build/flow/results/ihp-sg13g2/lc3e/base/6_final.def"
gds = "build/flow/results/ihp-sg13g2/lc3e/base/6_final.gds"

# Kit SRAM macros
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Modes
[[mode]]
name = "func"
sdc = ["flow/constraints/lc3e.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/lc3e.sdc"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after global placement"

[power]
workload = "test=workload"
