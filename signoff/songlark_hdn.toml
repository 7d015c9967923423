include = "signoff/songlark_hdn.limits.toml"
design = "design.json"

[vars]
layout = "build/layout"

[files]
synth = "build/syn/songlark_hdn.v"
def = "$layout/6_eco.def"
gds = "$layout/songlark_hdn.gds"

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

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "the same synchronizers in shift mode, where scan_en is left free"

[[allow]]
what = "constant_output"
names = ["depth_data[26]", "depth_data[27]", "depth_data[28]", "depth_data[29]", "depth_data[30]", "depth_data[31]"]
reason = "bits 31:26 of the depth word are zero by the interface"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and the chains are stitched after global placement"

[power]
workload = "test=workload"

# the locked bench has no saturation test of the abandoned-frame counter, so
# the fault is caught by the same stream run on a patched copy of the bench
[[fault]]
patch = "tests/faults/abandoned_frames_limit.patch"
command = "make stream-counters-1.0"
says = "(after 65535 abandoned frames) read fffffffe, expected ffffffff"
