# SCAMPI-SRT sign-off configuration
include = ["signoff/scampi.limits.toml", "signoff/scampi_flow.toml"]
design = "design.json"

# kit SRAMs
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
