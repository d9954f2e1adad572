# The hardened slice, placed eight times in agu_top
include = "signoff/agu_slice.limits.toml"
design = "designs/agu_slice.json"
patience = 3

# The build folder, which make moves with -D build=...
[vars]
build = "build"

[files]
synth = "$build/agu_slice/synth.v"
def = "$build/agu_slice/final.def"
gds = "$build/agu_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/agu_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/agu_slice.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

# Port budgets, derived from the top's in the constraints.  Shift mode
# keeps the func mode's budgets, and the scan ports get 40% of each mode's
# period on each side.
[[timing.port]]
name = ["rd_*", "ret_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["sec_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.465]
output_ns = [0.0, 0.465]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["strip_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["ring_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["err"]
modes = ["func", "shift"]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.3636]
output_ns = [0.0, 0.3636]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# The clock and the asynchronous reset: drivers alone
[[timing.port]]
name = ["clk", "rst_n"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the flow swaps in scan flops after the floorplan and stitches the chain after placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the slice's reset pin, taken by its own reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in shift mode the reset synchronizer's bypass passes the pin on, so a shift never resets a chain"

[[allow]]
what = "unread_input"
names = ["strip_data[139]", "strip_data[138]", "strip_data[137]", "strip_data[136]", "strip_data[135]", "strip_data[134]", "strip_data[133]", "strip_data[132]", "strip_data[131]", "strip_data[130]", "strip_data[129]", "strip_data[128]", "strip_data[127]", "strip_data[126]", "strip_data[125]", "strip_data[124]", "strip_data[123]", "strip_data[122]", "strip_data[121]", "strip_data[120]", "strip_data[119]", "strip_data[118]", "strip_data[117]", "strip_data[116]", "strip_data[115]", "strip_data[114]", "strip_data[113]", "strip_data[112]", "strip_data[111]", "strip_data[110]"]
reason = "reserved bits of the 140-bit strip word"

[[allow]]
what = "unread_input"
names = ["strip_data[80]", "strip_data[94]"]
reason = "bit 0 of the band's first and last row: a sector is two rows high, so the slice needs only the row pair"

[[allow]]
what = "unread_input"
names = ["ring_in_data[71]", "ring_in_data[70]", "ring_in_data[69]", "ring_in_data[68]", "ring_in_data[67]", "ring_in_data[66]", "ring_in_data[65]", "ring_in_data[64]", "ring_in_data[63]", "ring_in_data[62]", "ring_in_data[61]", "ring_in_data[60]", "ring_in_data[59]", "ring_in_data[58]", "ring_in_data[57]", "ring_in_data[56]", "ring_in_data[55]", "ring_in_data[54]", "ring_in_data[53]", "ring_in_data[52]", "ring_in_data[51]", "ring_in_data[50]", "ring_in_data[49]", "ring_in_data[48]", "ring_in_data[47]", "ring_in_data[46]", "ring_in_data[45]", "ring_in_data[44]", "ring_in_data[43]", "ring_in_data[42]", "ring_in_data[3]", "ring_in_data[1]"]
reason = "reserved bits of the ring record, and sectors 1 and 3, which a sending strip never needs of its straddling line"

[[allow]]
what = "constant_output"
names = ["ring_out_data[1]", "ring_out_data[3]", "ring_out_data[71]", "ring_out_data[70]", "ring_out_data[69]", "ring_out_data[68]", "ring_out_data[67]", "ring_out_data[66]", "ring_out_data[65]", "ring_out_data[64]", "ring_out_data[63]", "ring_out_data[62]", "ring_out_data[61]", "ring_out_data[60]", "ring_out_data[59]", "ring_out_data[58]", "ring_out_data[57]", "ring_out_data[56]", "ring_out_data[55]", "ring_out_data[54]", "ring_out_data[53]", "ring_out_data[52]", "ring_out_data[51]", "ring_out_data[50]", "ring_out_data[49]", "ring_out_data[48]", "ring_out_data[47]", "ring_out_data[46]", "ring_out_data[45]", "ring_out_data[44]", "ring_out_data[43]", "ring_out_data[42]"]
reason = "bits 71:42 of the ring record are reserved as 0, and of its sector bits only k = 0 and 2 can be set (Interface specification, Ring record)"

# The outline fixed at RTL freeze: 146.448 x 146.880 um of core
[[goal]]
figure = "core_area_um2"
max = 21510.3

# Faults in the project's own floorplan check.  The copy holds only the
# built files under needs, so -o keeps make off the layout stages.
[[fault]]
name = "pin_on_wrong_edge"
build = "python3 tests/faults/floorplan.py pin"
command = "make check-slice -o build/agu_slice/place.odb"
says = "FAIL  pin sides: err not on the south edge"
needs = ["build/agu_slice/place.def"]
release = true

[[fault]]
name = "macro_facing_wall"
build = "python3 tests/faults/floorplan.py macro"
command = "make check-slice -o build/agu_slice/place.odb"
says = "FAIL  macro 0 orientation"
needs = ["build/agu_slice/place.def"]
release = true

# Fault in the project's own targets script
[[fault]]
name = "all_slvt_slice"
build = "sh tests/faults/all_slvt.sh build/agu_slice/final.def"
command = "make targets-slice -o build/agu_slice/finish.odb"
says = "FAIL  slice SLVT cells"
needs = ["build/agu_slice/final.def"]
release = true
