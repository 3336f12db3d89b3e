include = "signoff/nandina_slic.limits.toml"
design = "build/metal1/base/design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/nandina_slic/metal1/1_synth.v"
odb = "build/flow/results/ihp-sg13g2/nandina_slic/metal1/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/nandina_slic/metal1/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/nandina_slic_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nandina_slic_shift.sdc"]

# metal revision 1 of the base: VERSION mapped onto spares by metal and vias alone (plan, section "Metal-only ECO"), on the
# base's signed-off database; layers lists the layers that the change must leave as they are: the rerouted nets' old wiring
# reaches Metal5, so only the top metals and their vias are held (flow/frozen_layers.py checks it after routing)
[frozen]
start = "build/flow/results/ihp-sg13g2/nandina_slic/base/6_final.odb"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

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
workload = "test=workload"

# the release run leaves the extra rules out at this size, and they take over an hour on this die
[decks]
extra_rules = false

# hand-off views small enough to commit, held to the views that make handoff builds from the final database
[[rebuilt]]
committed = "handoff/metal1/nandina_slic.lef"
built = "build/handoff_metal1/nandina_slic.lef"

[[rebuilt]]
committed = "handoff/metal1/nandina_slic_*.lib"
built = "build/handoff_metal1/nandina_slic_*.lib"

[[rebuilt]]
committed = "handoff/metal1/nandina_slic.sdc"
built = "build/handoff_metal1/nandina_slic.sdc"

[[rebuilt]]
committed = "handoff/metal1/nandina_slic_pins.csv"
built = "build/handoff_metal1/nandina_slic_pins.csv"
