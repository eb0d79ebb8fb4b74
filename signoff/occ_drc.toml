# DRC with the kit's extra rules, for a released layout: the base's by default, the ECO revision's with
# -D layout=build/occ/eco. The whole sign-off runs leave these rules out (signoff/occ.toml, [decks]).
include = ["signoff/occ.limits.toml"]
design = "design.json"

[vars]
layout = "build/occ"

[files]
synth = "build/occ/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[decks]
extra_rules = true
