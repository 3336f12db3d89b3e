# The kit's extra DRC rules, once, on the final GDS of the base's metal revision 1 (119.04 MHz): run with --only drc, so that the
# run is no sign-off, since the sign-off itself leaves them out at this size
include = "signoff/nandina_slic.limits.toml"
design = "build/metal1/base/design.json"
patience = 8

[files]
synth = "build/flow/results/ihp-sg13g2/nandina_slic/metal1/1_synth.v"
odb = "build/flow/results/ihp-sg13g2/nandina_slic/metal1/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/nandina_slic/metal1/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[decks]
extra_rules = true
