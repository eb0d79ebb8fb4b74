# DRC with the kit's extra rules on the UHD level's layout. Its whole sign-off runs leave these rules
# out (signoff/occ_uhd.toml, [decks]).
include = ["signoff/occ_uhd.limits.toml"]
design = "designs/occ_uhd.json"

[vars]
layout = "build/occ_uhd/closing"

[files]
synth = "build/occ_uhd/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[decks]
extra_rules = true
