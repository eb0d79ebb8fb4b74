# DRC with the kit's extra rules on stepping B0's layout. Its whole sign-off runs leave these rules out
# (signoff/occ_uhd_b0.toml, [decks]).
include = ["signoff/occ_uhd_b0.limits.toml"]
design = "designs/occ_uhd_b0.json"

[vars]
layout = "build/occ_uhd_b0/closing_eco"

[files]
synth = "build/occ_uhd_b0/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[decks]
extra_rules = true
