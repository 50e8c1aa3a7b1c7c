include = "signoff/crd_slice.limits.toml"
design = "designs/crd_slice.json"

[files]
synth = "build/crd_slice/synth.v"
def = "build/crd_slice/results/asap7/crd_slice/base/6_final.def"
gds = "build/crd_slice/results/asap7/crd_slice/base/6_final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/crd_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/crd_slice_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace the plain ones after the floorplan and are stitched after global placement"

[[allow]]
what = "unread_input"
names = ["blk_sob"]
reason = "the block input marks a block by its last beat (blk_eob) alone, so the start flag is left unread"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the slice has no synchronizer or clock mux for the test mode to bypass; the port keeps the slice's test controls alike with the top's"

# the top registers every slice signal within 60 um of the port: 35% of the period on each side
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.318]
output_ns = [0.0, 0.318]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 11

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 11
