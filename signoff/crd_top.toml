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
