# the bench alone, on a metal revision's patched copies: run with --only design,bench and -D revision=base or eco,
# or unpatched_base or unpatched_eco for the patched bench against the unchanged rtl/
include = "signoff/nandina_slic.limits.toml"
name = "nandina_slic_metal1_bench_$revision"
design = "build/metal1/$revision/design.json"

[vars]
revision = "base"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
