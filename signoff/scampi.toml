# SCAMPI-SRT sign-off configuration
include = ["signoff/scampi.limits.toml", "signoff/scampi_flow.toml"]
design = "design.json"

# Kit SRAMs. The bench's models behave as the kit's and add a stuck read bit
# for the faulty BIST and a back-door load of the counter macros, each only
# under its run's plusargs.
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = "tb/macros/RM_IHPSG13_1P_512x32_c2_bm_bist.v"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = "tb/macros/RM_IHPSG13_1P_64x64_c2_bm_bist.v"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
model = "tb/macros/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"
