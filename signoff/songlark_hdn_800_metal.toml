include = "signoff/songlark_hdn.limits.toml"
name = "songlark_hdn_800_metal"
design = "build/g800/metal/design.json"

[vars]
layout = "build/g800/metal/layout"

[files]
synth = "build/g800/metal/syn/songlark_hdn.v"
def = "$layout/7_metal.def"
gds = "$layout/songlark_hdn.gds"

# metal-only: every cell of the released base in its place, the clock nets'
# wiring as it was, and the change wired on M1 to M5 alone
[frozen]
start = "build/g800/layout/6_eco.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "the invalid-depth code is wired from spare cells of the released base, on the lower metals only"

# one constraint body for both bases, with the numbers of constraints/grade_800.sdc
[[mode]]
name = "func"
sdc = ["constraints/grade_func.sdc"]
vars = { GRADE = "800" }

[[mode]]
name = "shift"
sdc = ["constraints/grade_shift.sdc"]
vars = { GRADE = "800" }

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

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# the nets that the base's edit list connects
[[goal]]
figure = "nets_rerouted"
max = 47
