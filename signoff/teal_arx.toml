include = "signoff/teal_arx.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/teal_arx/synth/teal_arx.v"
odb = "build/teal_arx/final/teal_arx.odb"
gds = "build/teal_arx/final/teal_arx.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
