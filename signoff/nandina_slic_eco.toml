include = "signoff/nandina_slic.limits.toml"
name = "nandina_slic_eco"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/nandina_slic/base/1_synth.v"
odb = "build/flow/results/ihp-sg13g2/nandina_slic/eco/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/nandina_slic/eco/6_final.gds"

# core_clk runs at 122.88 MHz in func, and fab_clk, shift and the port shares stay as in the base
[[mode]]
name = "func"
sdc = ["constraints/nandina_slic_eco_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nandina_slic_eco_shift.sdc"]

# timing ECO rounds on the base's signed-off routed database. A clock buffer that a round resizes
# changes its cell in clock_tree, and must then be listed under except with a reason.
[frozen]
start = "build/flow/results/ihp-sg13g2/nandina_slic/base/6_final.odb"
keep = ["logic", "pins", "pin_order", "outline", "clock_tree"]
except = ["clkbuf_3_0_0_clock_branch_C2_column_regs"]
reason = "round 1 resizes this clock buffer in place (buf_8 to buf_1, ECO_CLOCK_RESIZE_1 in flow/eco.mk), as the plan's section 'Late change' allows, to bring the clock of the spreader's counter registers later; the tree's other cells, their places and every sink are kept"

[[goal]]
figure = "period_ns"
max = 8.1380

# touched cells over the base's cells, with fill left out and a resized cell that also moved counted twice
[[goal]]
figure = "eco_touched_share"
value = "(cells_added + cells_removed + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 0.03

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis; functional mode holds scan_en low"

[[allow]]
what = "unread_input"
names = ["sym_data[26]", "sym_data[27]", "sym_data[28]", "sym_data[29]", "sym_data[30]", "sym_data[31]", "tap_data[31]"]
reason = "reserved bits of the symbol and tap beats, written as 0 by the sender and ignored"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "a transfer is NONSEQ or SEQ, which htrans[1] alone tells from IDLE and BUSY; the slave treats both the same"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.request", "u_cdc.ack", "u_cdc.event_request", "u_cdc.event_ack"]
reason = "four-phase handshakes of the configuration transfer and the status events, each level held until the other side's acknowledge returns through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.transfer"]
to = ["cfg_out"]
reason = "the transfer set is held from the fabric request until the acknowledge returns, and the core captures it through a clock gate enabled by the synchronized request"

[power]
workload = "+test=workload +period_ns=8.138"

# the release run leaves the extra rules out at this size, and they take over an hour on this die
[decks]
extra_rules = false

# hand-off views of this revision, committed beside the base's and held to the views that make eco-handoff builds
[[rebuilt]]
committed = "handoff/eco/nandina_slic.lef"
built = "build/handoff_eco/nandina_slic.lef"

[[rebuilt]]
committed = "handoff/eco/nandina_slic_*.lib"
built = "build/handoff_eco/nandina_slic_*.lib"

[[rebuilt]]
committed = "handoff/eco/nandina_slic.sdc"
built = "build/handoff_eco/nandina_slic.sdc"

[[rebuilt]]
committed = "handoff/eco/nandina_slic_pins.csv"
built = "build/handoff_eco/nandina_slic_pins.csv"
