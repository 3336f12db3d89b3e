# One late-change ECO round's database, checked on its own with --only equiv,frozen: the round is proved equivalent
# to the frozen netlist and held to the frozen base's logic, pins, outline and clock tree. Run once a round with
# -D round=N (make eco-round-checks); the whole late-change sign-off is signoff/nandina_slic_eco.toml.
include = "signoff/nandina_slic.limits.toml"
name = "nandina_slic_eco_round$round"
design = "design.json"
patience = 4

[vars]
round = "1"

[files]
synth = "build/flow/results/ihp-sg13g2/nandina_slic/base/1_synth.v"
odb = "build/flow/results/ihp-sg13g2/nandina_slic/eco/eco_$round.odb"

[[mode]]
name = "func"
sdc = ["constraints/nandina_slic_eco_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nandina_slic_eco_shift.sdc"]

[frozen]
start = "build/flow/results/ihp-sg13g2/nandina_slic/base/6_final.odb"
keep = ["logic", "pins", "pin_order", "outline", "clock_tree"]
except = ["clkbuf_3_0_0_clock_branch_C2_column_regs"]
reason = "round 1 resizes this clock buffer in place (buf_8 to buf_1, ECO_CLOCK_RESIZE_1 in flow/eco.mk), as the plan's section 'Late change' allows, and later rounds keep it; the tree's other cells, their places and every sink are kept"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis; functional mode holds scan_en low"
