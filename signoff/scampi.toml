# SCAMPI-SRT sign-off configuration
include = ["signoff/scampi.limits.toml", "signoff/scampi_flow.toml"]
design = "design.json"

# Every tool's time-out doubled: on run F's chip the extraction for LVS with
# the kit's magic rules took 3,611 s run alone, over the 60 minutes that it
# is given, and stopped at its time-out in the whole run. The DRC deck's
# slowest group took about 145 minutes there, within its 180.
patience = 2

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
