include = ["signoff/crd_top.limits.toml", "signoff/crd_top_bumps.toml"]
design = "designs/crd_top.json"

[files]
synth = "build/crd_top/synth.v"
def = "build/crd_top/results/asap7/crd_top/base/6_final.def"
gds = "build/crd_top/results/asap7/crd_top/base/6_final.gds"

[[macro]]
name = "fakeram7_256x256"
model = ["rtl/macros/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "crd_slice"
lef = "build/crd_slice/abstract/crd_slice.lef"
gds = "build/crd_slice/results/asap7/crd_slice/base/6_final.gds"
lib = { slow = "build/crd_slice/abstract/crd_slice_slow.lib", typical = "build/crd_slice/abstract/crd_slice_typ.lib", fast = "build/crd_slice/abstract/crd_slice_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/crd_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/crd_top_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, "crd_slice/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace the plain ones after the floorplan and are stitched, with the slices' chains, after global placement; a slice's scan inputs, tied to 0 in the RTL, then come from the chains, and with scan_en at 0 they reach only the unselected SI pins of the slice's first scan flip-flops"

# ports are driven by a four-fold buffer and load 10 fF; the budgets are the limits' own
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# scan ports are static in functional operation: a third of the period on each side
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

# in shift mode every port has 35% of the 10 ns period on each side
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches that the scan stitch puts at every hop between clocks and between levels, transparent while the clock is low, so that a chain shifts across clock trees of different latency"

# clock-domain crossings and asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.g_node[*].u_node.u_handshake.request", "u_ring.g_node[*].u_node.u_handshake.acknowledge"]
reason = "toggle request and acknowledge of each ring node's held-data handshake, each through the two stages of crd_sync in the receiving clock"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_reset.u_ring_sync.u_sync.first_stage"]
reason = "the ring reset is synchronized for assertion and release by two stages of the ring clock"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset.u_core_sync.u_sync.first_stage"]
reason = "the core reset is synchronized for assertion and release by two stages of the core clock"

[[crossing]]
scheme = "reset"
from = ["u_reset.u_core_sync.u_sync.sync_out"]
to = ["u_ring.u_core_reset_sync.first_stage"]
reason = "the ring sees the synchronized core reset through two stages of its own clock, so that a core reset aborts a pending ring access"

[[crossing]]
scheme = "qualified"
from = ["u_ring.g_node[*].u_node.u_handshake.held_address", "u_ring.g_node[*].u_node.u_handshake.held_write", "u_ring.g_node[*].u_node.u_handshake.held_write_data"]
reason = "address, direction and write data are held in the ring clock from the request toggle until the acknowledge returns, and the core takes them only once the synchronized request toggle is seen"

[[crossing]]
scheme = "qualified"
from = ["u_ring.g_node[*].u_node.u_handshake.read_hold"]
to = ["u_ring.g_node[*].u_node.frame_data"]
reason = "read data is held in the core clock from the acknowledge toggle on, and the ring takes it only once the synchronized acknowledge is seen"
