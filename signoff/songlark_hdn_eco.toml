include = "signoff/songlark_hdn.limits.toml"
name = "songlark_hdn_eco"
design = "build/eco/src/design.json"

[vars]
layout = "build/eco/layout"
start = "build/layout"

[files]
synth = "build/eco/syn/songlark_hdn.v"
def = "$layout/7_eco.def"
gds = "$layout/songlark_hdn.gds"

[frozen]
start = "$start/6_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
# The cells of release 1.0 that drove only the old logic of the output
# buffer's depth bits and of depth_data[26], and that the ECO stage takes out
# once nothing reads them (its report reports/7_eco_patch.txt lists them).
except = [
  "_34575_", "_34574_", "_34573_", "_34572_", "_34571_", "_34570_", "_34569_", "_34568_",
  "_34567_", "_34566_", "_34565_", "_34578_", "_34577_", "_34576_", "_34564_", "_34355_",
  "_34354_", "_34353_", "_34352_", "_34351_", "_34350_", "_34349_", "_34348_", "_34347_",
  "_34346_", "_34345_", "_34344_", "_34343_", "_34342_", "_34341_", "_34340_", "_34339_",
  "_34338_", "_34337_", "_34336_", "_34335_", "_34334_", "_34333_", "_34332_", "_34361_",
  "_34360_", "_34359_", "_34358_", "_34357_", "_34356_", "_34331_", "_34330_", "_34329_",
  "_34159_", "_34157_", "_34156_", "_34154_", "_34153_", "_34152_", "_34151_", "_34150_",
  "_34149_", "_34148_", "_34147_", "_34146_", "_34145_", "_34144_", "_34143_", "_34142_",
  "_34141_", "_34140_", "_34139_", "_34138_", "_34137_", "_34165_", "_34164_", "rebuffer4877",
  "_34163_", "_31970_", "_34162_", "_34160_", "_34136_", "_34135_", "_34134_",
]
reason = "release 1.1 is a functional ECO on the signed-off release 1.0 layout; the cells named under except drove only the logic that the patch replaces, and the ECO stage removes them once they drive nothing"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[crossing]]
scheme = "synchroniser"
from = ["ring_node.req$*"]
to = ["model_store.request_sync.first_stage*"]
reason = "four-phase request from the ring, synchronized in the core"

[[crossing]]
scheme = "qualified"
from = ["ring_node.req_kind*", "ring_node.req_addr*", "ring_node.req_data*"]
to = ["model_store.request_kind*", "model_store.request_address*", "model_store.request_data*"]
reason = "request fields, held from req rising to ack falling and captured after the synchronized req"

[[crossing]]
scheme = "synchroniser"
from = ["model_store.ack$*", "model_store.loaded$*", "model_store.swap_pending$*", "core_reset.second_stage*"]
to = ["ring_node.core_levels.first_stage*"]
reason = "acknowledge and core levels read by the ring"

[[crossing]]
scheme = "qualified"
from = ["model_store.ack_status*", "model_store.ack_data*"]
reason = "answer fields, held while ack is high and read after the synchronized ack"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous resets at the ports, each through its own two-flop synchronizer"

[[allow]]
what = "constant_output"
names = ["depth_data[27]", "depth_data[28]", "depth_data[29]", "depth_data[30]", "depth_data[31]"]
reason = "bits 31:27 of the depth word are zero by the interface"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and the chains are stitched after global placement"

[power]
workload = "test=workload"

# bounds of the ECO, derived in run record "Release 1.1 ECO"
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 79

[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "nets_rerouted"
max = 1000
