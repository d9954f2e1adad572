# The assembled block: top logic and eight hardened slices
include = "signoff/agu_top.limits.toml"
design = "designs/agu_top.json"
patience = 4

# The build folder, which CI moves with -D build=...
[vars]
build = "build"

[files]
synth = "$build/agu_top/synth.v"
def = "$build/agu_top/final.def"
gds = "$build/agu_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/agu_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/agu_top.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "agu_slice"
lef = "$build/agu_slice/agu_slice.lef"
gds = "$build/agu_slice/final.gds"
lib = { slow = "$build/agu_slice/agu_slice_slow.lib", typical = "$build/agu_slice/agu_slice_typical.lib", fast = "$build/agu_slice/agu_slice_fast.lib" }

# Shift mode keeps the port budgets that the limits give for func mode;
# the register port keeps half the cfg_clk period, and the scan ports get
# 40% of their clock's period in both modes.
# The top is fed from 16 um bumps on a 50 um grid for each rail, with a row
# along the spine's middle and the VSS bumps 25 um east of the VDD bumps,
# as the power grid's script plans them.  Each bump feeds both M9 straps of
# its rail under it, at its middle and 5 um above and below.  Each slice
# draws what its own sign-off run found (41.2 mW with its macros), which
# the top's run does not read by itself.
[power]
macro_mw.agu_slice = 41.2
sources.VDD = [["M9", 6.800, 5.932], ["M9", 6.800, 10.932], ["M9", 6.800, 15.932], ["M9", 13.200, 5.932], ["M9", 13.200, 10.932], ["M9", 13.200, 15.932], ["M9", 56.800, 5.932], ["M9", 56.800, 10.932], ["M9", 56.800, 15.932], ["M9", 63.200, 5.932], ["M9", 63.200, 10.932], ["M9", 63.200, 15.932], ["M9", 106.800, 5.932], ["M9", 106.800, 10.932], ["M9", 106.800, 15.932], ["M9", 113.200, 5.932], ["M9", 113.200, 10.932], ["M9", 113.200, 15.932], ["M9", 156.800, 5.932], ["M9", 156.800, 10.932], ["M9", 156.800, 15.932], ["M9", 163.200, 5.932], ["M9", 163.200, 10.932], ["M9", 163.200, 15.932], ["M9", 206.800, 5.932], ["M9", 206.800, 10.932], ["M9", 206.800, 15.932], ["M9", 213.200, 5.932], ["M9", 213.200, 10.932], ["M9", 213.200, 15.932], ["M9", 256.800, 5.932], ["M9", 256.800, 10.932], ["M9", 256.800, 15.932], ["M9", 263.200, 5.932], ["M9", 263.200, 10.932], ["M9", 263.200, 15.932], ["M9", 306.800, 5.932], ["M9", 306.800, 10.932], ["M9", 306.800, 15.932], ["M9", 313.200, 5.932], ["M9", 313.200, 10.932], ["M9", 313.200, 15.932], ["M9", 356.800, 5.932], ["M9", 356.800, 10.932], ["M9", 356.800, 15.932], ["M9", 363.200, 5.932], ["M9", 363.200, 10.932], ["M9", 363.200, 15.932], ["M9", 406.800, 5.932], ["M9", 406.800, 10.932], ["M9", 406.800, 15.932], ["M9", 413.200, 5.932], ["M9", 413.200, 10.932], ["M9", 413.200, 15.932], ["M9", 456.800, 5.932], ["M9", 456.800, 10.932], ["M9", 456.800, 15.932], ["M9", 463.200, 5.932], ["M9", 463.200, 10.932], ["M9", 463.200, 15.932], ["M9", 506.800, 5.932], ["M9", 506.800, 10.932], ["M9", 506.800, 15.932], ["M9", 513.200, 5.932], ["M9", 513.200, 10.932], ["M9", 513.200, 15.932], ["M9", 556.800, 5.932], ["M9", 556.800, 10.932], ["M9", 556.800, 15.932], ["M9", 563.200, 5.932], ["M9", 563.200, 10.932], ["M9", 563.200, 15.932], ["M9", 606.800, 5.932], ["M9", 606.800, 10.932], ["M9", 606.800, 15.932], ["M9", 613.200, 5.932], ["M9", 613.200, 10.932], ["M9", 613.200, 15.932], ["M9", 6.800, 55.932], ["M9", 6.800, 60.932], ["M9", 6.800, 65.932], ["M9", 13.200, 55.932], ["M9", 13.200, 60.932], ["M9", 13.200, 65.932], ["M9", 56.800, 55.932], ["M9", 56.800, 60.932], ["M9", 56.800, 65.932], ["M9", 63.200, 55.932], ["M9", 63.200, 60.932], ["M9", 63.200, 65.932], ["M9", 106.800, 55.932], ["M9", 106.800, 60.932], ["M9", 106.800, 65.932], ["M9", 113.200, 55.932], ["M9", 113.200, 60.932], ["M9", 113.200, 65.932], ["M9", 156.800, 55.932], ["M9", 156.800, 60.932], ["M9", 156.800, 65.932], ["M9", 163.200, 55.932], ["M9", 163.200, 60.932], ["M9", 163.200, 65.932], ["M9", 206.800, 55.932], ["M9", 206.800, 60.932], ["M9", 206.800, 65.932], ["M9", 213.200, 55.932], ["M9", 213.200, 60.932], ["M9", 213.200, 65.932], ["M9", 256.800, 55.932], ["M9", 256.800, 60.932], ["M9", 256.800, 65.932], ["M9", 263.200, 55.932], ["M9", 263.200, 60.932], ["M9", 263.200, 65.932], ["M9", 306.800, 55.932], ["M9", 306.800, 60.932], ["M9", 306.800, 65.932], ["M9", 313.200, 55.932], ["M9", 313.200, 60.932], ["M9", 313.200, 65.932], ["M9", 356.800, 55.932], ["M9", 356.800, 60.932], ["M9", 356.800, 65.932], ["M9", 363.200, 55.932], ["M9", 363.200, 60.932], ["M9", 363.200, 65.932], ["M9", 406.800, 55.932], ["M9", 406.800, 60.932], ["M9", 406.800, 65.932], ["M9", 413.200, 55.932], ["M9", 413.200, 60.932], ["M9", 413.200, 65.932], ["M9", 456.800, 55.932], ["M9", 456.800, 60.932], ["M9", 456.800, 65.932], ["M9", 463.200, 55.932], ["M9", 463.200, 60.932], ["M9", 463.200, 65.932], ["M9", 506.800, 55.932], ["M9", 506.800, 60.932], ["M9", 506.800, 65.932], ["M9", 513.200, 55.932], ["M9", 513.200, 60.932], ["M9", 513.200, 65.932], ["M9", 556.800, 55.932], ["M9", 556.800, 60.932], ["M9", 556.800, 65.932], ["M9", 563.200, 55.932], ["M9", 563.200, 60.932], ["M9", 563.200, 65.932], ["M9", 606.800, 55.932], ["M9", 606.800, 60.932], ["M9", 606.800, 65.932], ["M9", 613.200, 55.932], ["M9", 613.200, 60.932], ["M9", 613.200, 65.932], ["M9", 6.800, 105.932], ["M9", 6.800, 110.932], ["M9", 6.800, 115.932], ["M9", 13.200, 105.932], ["M9", 13.200, 110.932], ["M9", 13.200, 115.932], ["M9", 56.800, 105.932], ["M9", 56.800, 110.932], ["M9", 56.800, 115.932], ["M9", 63.200, 105.932], ["M9", 63.200, 110.932], ["M9", 63.200, 115.932], ["M9", 106.800, 105.932], ["M9", 106.800, 110.932], ["M9", 106.800, 115.932], ["M9", 113.200, 105.932], ["M9", 113.200, 110.932], ["M9", 113.200, 115.932], ["M9", 156.800, 105.932], ["M9", 156.800, 110.932], ["M9", 156.800, 115.932], ["M9", 163.200, 105.932], ["M9", 163.200, 110.932], ["M9", 163.200, 115.932], ["M9", 206.800, 105.932], ["M9", 206.800, 110.932], ["M9", 206.800, 115.932], ["M9", 213.200, 105.932], ["M9", 213.200, 110.932], ["M9", 213.200, 115.932], ["M9", 256.800, 105.932], ["M9", 256.800, 110.932], ["M9", 256.800, 115.932], ["M9", 263.200, 105.932], ["M9", 263.200, 110.932], ["M9", 263.200, 115.932], ["M9", 306.800, 105.932], ["M9", 306.800, 110.932], ["M9", 306.800, 115.932], ["M9", 313.200, 105.932], ["M9", 313.200, 110.932], ["M9", 313.200, 115.932], ["M9", 356.800, 105.932], ["M9", 356.800, 110.932], ["M9", 356.800, 115.932], ["M9", 363.200, 105.932], ["M9", 363.200, 110.932], ["M9", 363.200, 115.932], ["M9", 406.800, 105.932], ["M9", 406.800, 110.932], ["M9", 406.800, 115.932], ["M9", 413.200, 105.932], ["M9", 413.200, 110.932], ["M9", 413.200, 115.932], ["M9", 456.800, 105.932], ["M9", 456.800, 110.932], ["M9", 456.800, 115.932], ["M9", 463.200, 105.932], ["M9", 463.200, 110.932], ["M9", 463.200, 115.932], ["M9", 506.800, 105.932], ["M9", 506.800, 110.932], ["M9", 506.800, 115.932], ["M9", 513.200, 105.932], ["M9", 513.200, 110.932], ["M9", 513.200, 115.932], ["M9", 556.800, 105.932], ["M9", 556.800, 110.932], ["M9", 556.800, 115.932], ["M9", 563.200, 105.932], ["M9", 563.200, 110.932], ["M9", 563.200, 115.932], ["M9", 606.800, 105.932], ["M9", 606.800, 110.932], ["M9", 606.800, 115.932], ["M9", 613.200, 105.932], ["M9", 613.200, 110.932], ["M9", 613.200, 115.932], ["M9", 6.800, 155.932], ["M9", 6.800, 160.932], ["M9", 6.800, 165.932], ["M9", 13.200, 155.932], ["M9", 13.200, 160.932], ["M9", 13.200, 165.932], ["M9", 56.800, 155.932], ["M9", 56.800, 160.932], ["M9", 56.800, 165.932], ["M9", 63.200, 155.932], ["M9", 63.200, 160.932], ["M9", 63.200, 165.932], ["M9", 106.800, 155.932], ["M9", 106.800, 160.932], ["M9", 106.800, 165.932], ["M9", 113.200, 155.932], ["M9", 113.200, 160.932], ["M9", 113.200, 165.932], ["M9", 156.800, 155.932], ["M9", 156.800, 160.932], ["M9", 156.800, 165.932], ["M9", 163.200, 155.932], ["M9", 163.200, 160.932], ["M9", 163.200, 165.932], ["M9", 206.800, 155.932], ["M9", 206.800, 160.932], ["M9", 206.800, 165.932], ["M9", 213.200, 155.932], ["M9", 213.200, 160.932], ["M9", 213.200, 165.932], ["M9", 256.800, 155.932], ["M9", 256.800, 160.932], ["M9", 256.800, 165.932], ["M9", 263.200, 155.932], ["M9", 263.200, 160.932], ["M9", 263.200, 165.932], ["M9", 306.800, 155.932], ["M9", 306.800, 160.932], ["M9", 306.800, 165.932], ["M9", 313.200, 155.932], ["M9", 313.200, 160.932], ["M9", 313.200, 165.932], ["M9", 356.800, 155.932], ["M9", 356.800, 160.932], ["M9", 356.800, 165.932], ["M9", 363.200, 155.932], ["M9", 363.200, 160.932], ["M9", 363.200, 165.932], ["M9", 406.800, 155.932], ["M9", 406.800, 160.932], ["M9", 406.800, 165.932], ["M9", 413.200, 155.932], ["M9", 413.200, 160.932], ["M9", 413.200, 165.932], ["M9", 456.800, 155.932], ["M9", 456.800, 160.932], ["M9", 456.800, 165.932], ["M9", 463.200, 155.932], ["M9", 463.200, 160.932], ["M9", 463.200, 165.932], ["M9", 506.800, 155.932], ["M9", 506.800, 160.932], ["M9", 506.800, 165.932], ["M9", 513.200, 155.932], ["M9", 513.200, 160.932], ["M9", 513.200, 165.932], ["M9", 556.800, 155.932], ["M9", 556.800, 160.932], ["M9", 556.800, 165.932], ["M9", 563.200, 155.932], ["M9", 563.200, 160.932], ["M9", 563.200, 165.932], ["M9", 606.800, 155.932], ["M9", 606.800, 160.932], ["M9", 606.800, 165.932], ["M9", 613.200, 155.932], ["M9", 613.200, 160.932], ["M9", 613.200, 165.932], ["M9", 6.800, 205.932], ["M9", 6.800, 210.932], ["M9", 6.800, 215.932], ["M9", 13.200, 205.932], ["M9", 13.200, 210.932], ["M9", 13.200, 215.932], ["M9", 56.800, 205.932], ["M9", 56.800, 210.932], ["M9", 56.800, 215.932], ["M9", 63.200, 205.932], ["M9", 63.200, 210.932], ["M9", 63.200, 215.932], ["M9", 106.800, 205.932], ["M9", 106.800, 210.932], ["M9", 106.800, 215.932], ["M9", 113.200, 205.932], ["M9", 113.200, 210.932], ["M9", 113.200, 215.932], ["M9", 156.800, 205.932], ["M9", 156.800, 210.932], ["M9", 156.800, 215.932], ["M9", 163.200, 205.932], ["M9", 163.200, 210.932], ["M9", 163.200, 215.932], ["M9", 206.800, 205.932], ["M9", 206.800, 210.932], ["M9", 206.800, 215.932], ["M9", 213.200, 205.932], ["M9", 213.200, 210.932], ["M9", 213.200, 215.932], ["M9", 256.800, 205.932], ["M9", 256.800, 210.932], ["M9", 256.800, 215.932], ["M9", 263.200, 205.932], ["M9", 263.200, 210.932], ["M9", 263.200, 215.932], ["M9", 306.800, 205.932], ["M9", 306.800, 210.932], ["M9", 306.800, 215.932], ["M9", 313.200, 205.932], ["M9", 313.200, 210.932], ["M9", 313.200, 215.932], ["M9", 356.800, 205.932], ["M9", 356.800, 210.932], ["M9", 356.800, 215.932], ["M9", 363.200, 205.932], ["M9", 363.200, 210.932], ["M9", 363.200, 215.932], ["M9", 406.800, 205.932], ["M9", 406.800, 210.932], ["M9", 406.800, 215.932], ["M9", 413.200, 205.932], ["M9", 413.200, 210.932], ["M9", 413.200, 215.932], ["M9", 456.800, 205.932], ["M9", 456.800, 210.932], ["M9", 456.800, 215.932], ["M9", 463.200, 205.932], ["M9", 463.200, 210.932], ["M9", 463.200, 215.932], ["M9", 506.800, 205.932], ["M9", 506.800, 210.932], ["M9", 506.800, 215.932], ["M9", 513.200, 205.932], ["M9", 513.200, 210.932], ["M9", 513.200, 215.932], ["M9", 556.800, 205.932], ["M9", 556.800, 210.932], ["M9", 556.800, 215.932], ["M9", 563.200, 205.932], ["M9", 563.200, 210.932], ["M9", 563.200, 215.932], ["M9", 606.800, 205.932], ["M9", 606.800, 210.932], ["M9", 606.800, 215.932], ["M9", 613.200, 205.932], ["M9", 613.200, 210.932], ["M9", 613.200, 215.932], ["M9", 6.800, 255.932], ["M9", 6.800, 260.932], ["M9", 6.800, 265.932], ["M9", 13.200, 255.932], ["M9", 13.200, 260.932], ["M9", 13.200, 265.932], ["M9", 56.800, 255.932], ["M9", 56.800, 260.932], ["M9", 56.800, 265.932], ["M9", 63.200, 255.932], ["M9", 63.200, 260.932], ["M9", 63.200, 265.932], ["M9", 106.800, 255.932], ["M9", 106.800, 260.932], ["M9", 106.800, 265.932], ["M9", 113.200, 255.932], ["M9", 113.200, 260.932], ["M9", 113.200, 265.932], ["M9", 156.800, 255.932], ["M9", 156.800, 260.932], ["M9", 156.800, 265.932], ["M9", 163.200, 255.932], ["M9", 163.200, 260.932], ["M9", 163.200, 265.932], ["M9", 206.800, 255.932], ["M9", 206.800, 260.932], ["M9", 206.800, 265.932], ["M9", 213.200, 255.932], ["M9", 213.200, 260.932], ["M9", 213.200, 265.932], ["M9", 256.800, 255.932], ["M9", 256.800, 260.932], ["M9", 256.800, 265.932], ["M9", 263.200, 255.932], ["M9", 263.200, 260.932], ["M9", 263.200, 265.932], ["M9", 306.800, 255.932], ["M9", 306.800, 260.932], ["M9", 306.800, 265.932], ["M9", 313.200, 255.932], ["M9", 313.200, 260.932], ["M9", 313.200, 265.932], ["M9", 356.800, 255.932], ["M9", 356.800, 260.932], ["M9", 356.800, 265.932], ["M9", 363.200, 255.932], ["M9", 363.200, 260.932], ["M9", 363.200, 265.932], ["M9", 406.800, 255.932], ["M9", 406.800, 260.932], ["M9", 406.800, 265.932], ["M9", 413.200, 255.932], ["M9", 413.200, 260.932], ["M9", 413.200, 265.932], ["M9", 456.800, 255.932], ["M9", 456.800, 260.932], ["M9", 456.800, 265.932], ["M9", 463.200, 255.932], ["M9", 463.200, 260.932], ["M9", 463.200, 265.932], ["M9", 506.800, 255.932], ["M9", 506.800, 260.932], ["M9", 506.800, 265.932], ["M9", 513.200, 255.932], ["M9", 513.200, 260.932], ["M9", 513.200, 265.932], ["M9", 556.800, 255.932], ["M9", 556.800, 260.932], ["M9", 556.800, 265.932], ["M9", 563.200, 255.932], ["M9", 563.200, 260.932], ["M9", 563.200, 265.932], ["M9", 606.800, 255.932], ["M9", 606.800, 260.932], ["M9", 606.800, 265.932], ["M9", 613.200, 255.932], ["M9", 613.200, 260.932], ["M9", 613.200, 265.932], ["M9", 6.800, 305.932], ["M9", 6.800, 310.932], ["M9", 6.800, 315.932], ["M9", 13.200, 305.932], ["M9", 13.200, 310.932], ["M9", 13.200, 315.932], ["M9", 56.800, 305.932], ["M9", 56.800, 310.932], ["M9", 56.800, 315.932], ["M9", 63.200, 305.932], ["M9", 63.200, 310.932], ["M9", 63.200, 315.932], ["M9", 106.800, 305.932], ["M9", 106.800, 310.932], ["M9", 106.800, 315.932], ["M9", 113.200, 305.932], ["M9", 113.200, 310.932], ["M9", 113.200, 315.932], ["M9", 156.800, 305.932], ["M9", 156.800, 310.932], ["M9", 156.800, 315.932], ["M9", 163.200, 305.932], ["M9", 163.200, 310.932], ["M9", 163.200, 315.932], ["M9", 206.800, 305.932], ["M9", 206.800, 310.932], ["M9", 206.800, 315.932], ["M9", 213.200, 305.932], ["M9", 213.200, 310.932], ["M9", 213.200, 315.932], ["M9", 256.800, 305.932], ["M9", 256.800, 310.932], ["M9", 256.800, 315.932], ["M9", 263.200, 305.932], ["M9", 263.200, 310.932], ["M9", 263.200, 315.932], ["M9", 306.800, 305.932], ["M9", 306.800, 310.932], ["M9", 306.800, 315.932], ["M9", 313.200, 305.932], ["M9", 313.200, 310.932], ["M9", 313.200, 315.932], ["M9", 356.800, 305.932], ["M9", 356.800, 310.932], ["M9", 356.800, 315.932], ["M9", 363.200, 305.932], ["M9", 363.200, 310.932], ["M9", 363.200, 315.932], ["M9", 406.800, 305.932], ["M9", 406.800, 310.932], ["M9", 406.800, 315.932], ["M9", 413.200, 305.932], ["M9", 413.200, 310.932], ["M9", 413.200, 315.932], ["M9", 456.800, 305.932], ["M9", 456.800, 310.932], ["M9", 456.800, 315.932], ["M9", 463.200, 305.932], ["M9", 463.200, 310.932], ["M9", 463.200, 315.932], ["M9", 506.800, 305.932], ["M9", 506.800, 310.932], ["M9", 506.800, 315.932], ["M9", 513.200, 305.932], ["M9", 513.200, 310.932], ["M9", 513.200, 315.932], ["M9", 556.800, 305.932], ["M9", 556.800, 310.932], ["M9", 556.800, 315.932], ["M9", 563.200, 305.932], ["M9", 563.200, 310.932], ["M9", 563.200, 315.932], ["M9", 606.800, 305.932], ["M9", 606.800, 310.932], ["M9", 606.800, 315.932], ["M9", 613.200, 305.932], ["M9", 613.200, 310.932], ["M9", 613.200, 315.932]]
sources.VSS = [["M9", 31.800, 5.932], ["M9", 31.800, 10.932], ["M9", 31.800, 15.932], ["M9", 38.200, 5.932], ["M9", 38.200, 10.932], ["M9", 38.200, 15.932], ["M9", 81.800, 5.932], ["M9", 81.800, 10.932], ["M9", 81.800, 15.932], ["M9", 88.200, 5.932], ["M9", 88.200, 10.932], ["M9", 88.200, 15.932], ["M9", 131.800, 5.932], ["M9", 131.800, 10.932], ["M9", 131.800, 15.932], ["M9", 138.200, 5.932], ["M9", 138.200, 10.932], ["M9", 138.200, 15.932], ["M9", 181.800, 5.932], ["M9", 181.800, 10.932], ["M9", 181.800, 15.932], ["M9", 188.200, 5.932], ["M9", 188.200, 10.932], ["M9", 188.200, 15.932], ["M9", 231.800, 5.932], ["M9", 231.800, 10.932], ["M9", 231.800, 15.932], ["M9", 238.200, 5.932], ["M9", 238.200, 10.932], ["M9", 238.200, 15.932], ["M9", 281.800, 5.932], ["M9", 281.800, 10.932], ["M9", 281.800, 15.932], ["M9", 288.200, 5.932], ["M9", 288.200, 10.932], ["M9", 288.200, 15.932], ["M9", 331.800, 5.932], ["M9", 331.800, 10.932], ["M9", 331.800, 15.932], ["M9", 338.200, 5.932], ["M9", 338.200, 10.932], ["M9", 338.200, 15.932], ["M9", 381.800, 5.932], ["M9", 381.800, 10.932], ["M9", 381.800, 15.932], ["M9", 388.200, 5.932], ["M9", 388.200, 10.932], ["M9", 388.200, 15.932], ["M9", 431.800, 5.932], ["M9", 431.800, 10.932], ["M9", 431.800, 15.932], ["M9", 438.200, 5.932], ["M9", 438.200, 10.932], ["M9", 438.200, 15.932], ["M9", 481.800, 5.932], ["M9", 481.800, 10.932], ["M9", 481.800, 15.932], ["M9", 488.200, 5.932], ["M9", 488.200, 10.932], ["M9", 488.200, 15.932], ["M9", 531.800, 5.932], ["M9", 531.800, 10.932], ["M9", 531.800, 15.932], ["M9", 538.200, 5.932], ["M9", 538.200, 10.932], ["M9", 538.200, 15.932], ["M9", 581.800, 5.932], ["M9", 581.800, 10.932], ["M9", 581.800, 15.932], ["M9", 588.200, 5.932], ["M9", 588.200, 10.932], ["M9", 588.200, 15.932], ["M9", 31.800, 55.932], ["M9", 31.800, 60.932], ["M9", 31.800, 65.932], ["M9", 38.200, 55.932], ["M9", 38.200, 60.932], ["M9", 38.200, 65.932], ["M9", 81.800, 55.932], ["M9", 81.800, 60.932], ["M9", 81.800, 65.932], ["M9", 88.200, 55.932], ["M9", 88.200, 60.932], ["M9", 88.200, 65.932], ["M9", 131.800, 55.932], ["M9", 131.800, 60.932], ["M9", 131.800, 65.932], ["M9", 138.200, 55.932], ["M9", 138.200, 60.932], ["M9", 138.200, 65.932], ["M9", 181.800, 55.932], ["M9", 181.800, 60.932], ["M9", 181.800, 65.932], ["M9", 188.200, 55.932], ["M9", 188.200, 60.932], ["M9", 188.200, 65.932], ["M9", 231.800, 55.932], ["M9", 231.800, 60.932], ["M9", 231.800, 65.932], ["M9", 238.200, 55.932], ["M9", 238.200, 60.932], ["M9", 238.200, 65.932], ["M9", 281.800, 55.932], ["M9", 281.800, 60.932], ["M9", 281.800, 65.932], ["M9", 288.200, 55.932], ["M9", 288.200, 60.932], ["M9", 288.200, 65.932], ["M9", 331.800, 55.932], ["M9", 331.800, 60.932], ["M9", 331.800, 65.932], ["M9", 338.200, 55.932], ["M9", 338.200, 60.932], ["M9", 338.200, 65.932], ["M9", 381.800, 55.932], ["M9", 381.800, 60.932], ["M9", 381.800, 65.932], ["M9", 388.200, 55.932], ["M9", 388.200, 60.932], ["M9", 388.200, 65.932], ["M9", 431.800, 55.932], ["M9", 431.800, 60.932], ["M9", 431.800, 65.932], ["M9", 438.200, 55.932], ["M9", 438.200, 60.932], ["M9", 438.200, 65.932], ["M9", 481.800, 55.932], ["M9", 481.800, 60.932], ["M9", 481.800, 65.932], ["M9", 488.200, 55.932], ["M9", 488.200, 60.932], ["M9", 488.200, 65.932], ["M9", 531.800, 55.932], ["M9", 531.800, 60.932], ["M9", 531.800, 65.932], ["M9", 538.200, 55.932], ["M9", 538.200, 60.932], ["M9", 538.200, 65.932], ["M9", 581.800, 55.932], ["M9", 581.800, 60.932], ["M9", 581.800, 65.932], ["M9", 588.200, 55.932], ["M9", 588.200, 60.932], ["M9", 588.200, 65.932], ["M9", 31.800, 105.932], ["M9", 31.800, 110.932], ["M9", 31.800, 115.932], ["M9", 38.200, 105.932], ["M9", 38.200, 110.932], ["M9", 38.200, 115.932], ["M9", 81.800, 105.932], ["M9", 81.800, 110.932], ["M9", 81.800, 115.932], ["M9", 88.200, 105.932], ["M9", 88.200, 110.932], ["M9", 88.200, 115.932], ["M9", 131.800, 105.932], ["M9", 131.800, 110.932], ["M9", 131.800, 115.932], ["M9", 138.200, 105.932], ["M9", 138.200, 110.932], ["M9", 138.200, 115.932], ["M9", 181.800, 105.932], ["M9", 181.800, 110.932], ["M9", 181.800, 115.932], ["M9", 188.200, 105.932], ["M9", 188.200, 110.932], ["M9", 188.200, 115.932], ["M9", 231.800, 105.932], ["M9", 231.800, 110.932], ["M9", 231.800, 115.932], ["M9", 238.200, 105.932], ["M9", 238.200, 110.932], ["M9", 238.200, 115.932], ["M9", 281.800, 105.932], ["M9", 281.800, 110.932], ["M9", 281.800, 115.932], ["M9", 288.200, 105.932], ["M9", 288.200, 110.932], ["M9", 288.200, 115.932], ["M9", 331.800, 105.932], ["M9", 331.800, 110.932], ["M9", 331.800, 115.932], ["M9", 338.200, 105.932], ["M9", 338.200, 110.932], ["M9", 338.200, 115.932], ["M9", 381.800, 105.932], ["M9", 381.800, 110.932], ["M9", 381.800, 115.932], ["M9", 388.200, 105.932], ["M9", 388.200, 110.932], ["M9", 388.200, 115.932], ["M9", 431.800, 105.932], ["M9", 431.800, 110.932], ["M9", 431.800, 115.932], ["M9", 438.200, 105.932], ["M9", 438.200, 110.932], ["M9", 438.200, 115.932], ["M9", 481.800, 105.932], ["M9", 481.800, 110.932], ["M9", 481.800, 115.932], ["M9", 488.200, 105.932], ["M9", 488.200, 110.932], ["M9", 488.200, 115.932], ["M9", 531.800, 105.932], ["M9", 531.800, 110.932], ["M9", 531.800, 115.932], ["M9", 538.200, 105.932], ["M9", 538.200, 110.932], ["M9", 538.200, 115.932], ["M9", 581.800, 105.932], ["M9", 581.800, 110.932], ["M9", 581.800, 115.932], ["M9", 588.200, 105.932], ["M9", 588.200, 110.932], ["M9", 588.200, 115.932], ["M9", 31.800, 155.932], ["M9", 31.800, 160.932], ["M9", 31.800, 165.932], ["M9", 38.200, 155.932], ["M9", 38.200, 160.932], ["M9", 38.200, 165.932], ["M9", 81.800, 155.932], ["M9", 81.800, 160.932], ["M9", 81.800, 165.932], ["M9", 88.200, 155.932], ["M9", 88.200, 160.932], ["M9", 88.200, 165.932], ["M9", 131.800, 155.932], ["M9", 131.800, 160.932], ["M9", 131.800, 165.932], ["M9", 138.200, 155.932], ["M9", 138.200, 160.932], ["M9", 138.200, 165.932], ["M9", 181.800, 155.932], ["M9", 181.800, 160.932], ["M9", 181.800, 165.932], ["M9", 188.200, 155.932], ["M9", 188.200, 160.932], ["M9", 188.200, 165.932], ["M9", 231.800, 155.932], ["M9", 231.800, 160.932], ["M9", 231.800, 165.932], ["M9", 238.200, 155.932], ["M9", 238.200, 160.932], ["M9", 238.200, 165.932], ["M9", 281.800, 155.932], ["M9", 281.800, 160.932], ["M9", 281.800, 165.932], ["M9", 288.200, 155.932], ["M9", 288.200, 160.932], ["M9", 288.200, 165.932], ["M9", 331.800, 155.932], ["M9", 331.800, 160.932], ["M9", 331.800, 165.932], ["M9", 338.200, 155.932], ["M9", 338.200, 160.932], ["M9", 338.200, 165.932], ["M9", 381.800, 155.932], ["M9", 381.800, 160.932], ["M9", 381.800, 165.932], ["M9", 388.200, 155.932], ["M9", 388.200, 160.932], ["M9", 388.200, 165.932], ["M9", 431.800, 155.932], ["M9", 431.800, 160.932], ["M9", 431.800, 165.932], ["M9", 438.200, 155.932], ["M9", 438.200, 160.932], ["M9", 438.200, 165.932], ["M9", 481.800, 155.932], ["M9", 481.800, 160.932], ["M9", 481.800, 165.932], ["M9", 488.200, 155.932], ["M9", 488.200, 160.932], ["M9", 488.200, 165.932], ["M9", 531.800, 155.932], ["M9", 531.800, 160.932], ["M9", 531.800, 165.932], ["M9", 538.200, 155.932], ["M9", 538.200, 160.932], ["M9", 538.200, 165.932], ["M9", 581.800, 155.932], ["M9", 581.800, 160.932], ["M9", 581.800, 165.932], ["M9", 588.200, 155.932], ["M9", 588.200, 160.932], ["M9", 588.200, 165.932], ["M9", 31.800, 205.932], ["M9", 31.800, 210.932], ["M9", 31.800, 215.932], ["M9", 38.200, 205.932], ["M9", 38.200, 210.932], ["M9", 38.200, 215.932], ["M9", 81.800, 205.932], ["M9", 81.800, 210.932], ["M9", 81.800, 215.932], ["M9", 88.200, 205.932], ["M9", 88.200, 210.932], ["M9", 88.200, 215.932], ["M9", 131.800, 205.932], ["M9", 131.800, 210.932], ["M9", 131.800, 215.932], ["M9", 138.200, 205.932], ["M9", 138.200, 210.932], ["M9", 138.200, 215.932], ["M9", 181.800, 205.932], ["M9", 181.800, 210.932], ["M9", 181.800, 215.932], ["M9", 188.200, 205.932], ["M9", 188.200, 210.932], ["M9", 188.200, 215.932], ["M9", 231.800, 205.932], ["M9", 231.800, 210.932], ["M9", 231.800, 215.932], ["M9", 238.200, 205.932], ["M9", 238.200, 210.932], ["M9", 238.200, 215.932], ["M9", 281.800, 205.932], ["M9", 281.800, 210.932], ["M9", 281.800, 215.932], ["M9", 288.200, 205.932], ["M9", 288.200, 210.932], ["M9", 288.200, 215.932], ["M9", 331.800, 205.932], ["M9", 331.800, 210.932], ["M9", 331.800, 215.932], ["M9", 338.200, 205.932], ["M9", 338.200, 210.932], ["M9", 338.200, 215.932], ["M9", 381.800, 205.932], ["M9", 381.800, 210.932], ["M9", 381.800, 215.932], ["M9", 388.200, 205.932], ["M9", 388.200, 210.932], ["M9", 388.200, 215.932], ["M9", 431.800, 205.932], ["M9", 431.800, 210.932], ["M9", 431.800, 215.932], ["M9", 438.200, 205.932], ["M9", 438.200, 210.932], ["M9", 438.200, 215.932], ["M9", 481.800, 205.932], ["M9", 481.800, 210.932], ["M9", 481.800, 215.932], ["M9", 488.200, 205.932], ["M9", 488.200, 210.932], ["M9", 488.200, 215.932], ["M9", 531.800, 205.932], ["M9", 531.800, 210.932], ["M9", 531.800, 215.932], ["M9", 538.200, 205.932], ["M9", 538.200, 210.932], ["M9", 538.200, 215.932], ["M9", 581.800, 205.932], ["M9", 581.800, 210.932], ["M9", 581.800, 215.932], ["M9", 588.200, 205.932], ["M9", 588.200, 210.932], ["M9", 588.200, 215.932], ["M9", 31.800, 255.932], ["M9", 31.800, 260.932], ["M9", 31.800, 265.932], ["M9", 38.200, 255.932], ["M9", 38.200, 260.932], ["M9", 38.200, 265.932], ["M9", 81.800, 255.932], ["M9", 81.800, 260.932], ["M9", 81.800, 265.932], ["M9", 88.200, 255.932], ["M9", 88.200, 260.932], ["M9", 88.200, 265.932], ["M9", 131.800, 255.932], ["M9", 131.800, 260.932], ["M9", 131.800, 265.932], ["M9", 138.200, 255.932], ["M9", 138.200, 260.932], ["M9", 138.200, 265.932], ["M9", 181.800, 255.932], ["M9", 181.800, 260.932], ["M9", 181.800, 265.932], ["M9", 188.200, 255.932], ["M9", 188.200, 260.932], ["M9", 188.200, 265.932], ["M9", 231.800, 255.932], ["M9", 231.800, 260.932], ["M9", 231.800, 265.932], ["M9", 238.200, 255.932], ["M9", 238.200, 260.932], ["M9", 238.200, 265.932], ["M9", 281.800, 255.932], ["M9", 281.800, 260.932], ["M9", 281.800, 265.932], ["M9", 288.200, 255.932], ["M9", 288.200, 260.932], ["M9", 288.200, 265.932], ["M9", 331.800, 255.932], ["M9", 331.800, 260.932], ["M9", 331.800, 265.932], ["M9", 338.200, 255.932], ["M9", 338.200, 260.932], ["M9", 338.200, 265.932], ["M9", 381.800, 255.932], ["M9", 381.800, 260.932], ["M9", 381.800, 265.932], ["M9", 388.200, 255.932], ["M9", 388.200, 260.932], ["M9", 388.200, 265.932], ["M9", 431.800, 255.932], ["M9", 431.800, 260.932], ["M9", 431.800, 265.932], ["M9", 438.200, 255.932], ["M9", 438.200, 260.932], ["M9", 438.200, 265.932], ["M9", 481.800, 255.932], ["M9", 481.800, 260.932], ["M9", 481.800, 265.932], ["M9", 488.200, 255.932], ["M9", 488.200, 260.932], ["M9", 488.200, 265.932], ["M9", 531.800, 255.932], ["M9", 531.800, 260.932], ["M9", 531.800, 265.932], ["M9", 538.200, 255.932], ["M9", 538.200, 260.932], ["M9", 538.200, 265.932], ["M9", 581.800, 255.932], ["M9", 581.800, 260.932], ["M9", 581.800, 265.932], ["M9", 588.200, 255.932], ["M9", 588.200, 260.932], ["M9", 588.200, 265.932], ["M9", 31.800, 305.932], ["M9", 31.800, 310.932], ["M9", 31.800, 315.932], ["M9", 38.200, 305.932], ["M9", 38.200, 310.932], ["M9", 38.200, 315.932], ["M9", 81.800, 305.932], ["M9", 81.800, 310.932], ["M9", 81.800, 315.932], ["M9", 88.200, 305.932], ["M9", 88.200, 310.932], ["M9", 88.200, 315.932], ["M9", 131.800, 305.932], ["M9", 131.800, 310.932], ["M9", 131.800, 315.932], ["M9", 138.200, 305.932], ["M9", 138.200, 310.932], ["M9", 138.200, 315.932], ["M9", 181.800, 305.932], ["M9", 181.800, 310.932], ["M9", 181.800, 315.932], ["M9", 188.200, 305.932], ["M9", 188.200, 310.932], ["M9", 188.200, 315.932], ["M9", 231.800, 305.932], ["M9", 231.800, 310.932], ["M9", 231.800, 315.932], ["M9", 238.200, 305.932], ["M9", 238.200, 310.932], ["M9", 238.200, 315.932], ["M9", 281.800, 305.932], ["M9", 281.800, 310.932], ["M9", 281.800, 315.932], ["M9", 288.200, 305.932], ["M9", 288.200, 310.932], ["M9", 288.200, 315.932], ["M9", 331.800, 305.932], ["M9", 331.800, 310.932], ["M9", 331.800, 315.932], ["M9", 338.200, 305.932], ["M9", 338.200, 310.932], ["M9", 338.200, 315.932], ["M9", 381.800, 305.932], ["M9", 381.800, 310.932], ["M9", 381.800, 315.932], ["M9", 388.200, 305.932], ["M9", 388.200, 310.932], ["M9", 388.200, 315.932], ["M9", 431.800, 305.932], ["M9", 431.800, 310.932], ["M9", 431.800, 315.932], ["M9", 438.200, 305.932], ["M9", 438.200, 310.932], ["M9", 438.200, 315.932], ["M9", 481.800, 305.932], ["M9", 481.800, 310.932], ["M9", 481.800, 315.932], ["M9", 488.200, 305.932], ["M9", 488.200, 310.932], ["M9", 488.200, 315.932], ["M9", 531.800, 305.932], ["M9", 531.800, 310.932], ["M9", 531.800, 315.932], ["M9", 538.200, 305.932], ["M9", 538.200, 310.932], ["M9", 538.200, 315.932], ["M9", 581.800, 305.932], ["M9", 581.800, 310.932], ["M9", 581.800, 315.932], ["M9", 588.200, 305.932], ["M9", 588.200, 310.932], ["M9", 588.200, 315.932]]

[[timing.port]]
name = ["req_*"]
modes = ["shift"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.365]

[[timing.port]]
name = ["ret*", "rd*"]
modes = ["shift"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]

[[timing.port]]
name = ["sec*"]
modes = ["shift"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.365]

[[timing.port]]
name = ["reg_*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after the floorplan and stitches the chains after placement"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.u_cfg_side.request_q", "u_reg_port.u_core_side.core_busy", "u_reg_port.u_core_side.core_done"]
reason = "the register port's request level into clk, and its busy and done levels back into cfg_clk, each through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.u_cfg_side.access_we", "u_reg_port.u_cfg_side.access_addr", "u_reg_port.u_cfg_side.access_wdata"]
to = ["u_reg_port.u_core_side.we_q", "u_reg_port.u_core_side.addr_q", "u_reg_port.u_core_side.wdata_q"]
reason = "the captured access, held until the acknowledge; the core side copies it when the synchronised request rises"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.u_core_side.core_rdata"]
to = ["u_reg_port.u_cfg_side.reg_rdata"]
reason = "read data, held by the core side while done is high; the cfg_clk side takes it when the synchronised done rises"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_slice*.scan_in"]
modes = ["func"]
reason = "scan data, which no flop captures in func mode: scan_en is held low, so every scan flop takes its D pin; setup from scan_in is false there, and shift mode times these paths"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_slice*.rst_n"]
modes = ["func"]
reason = "each hardened slice takes rst_n at its pin with its own reset synchroniser, which the slice's sign-off judges"

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "the reset pins, each taken by the reset synchronizer of its own clock at each level"

[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "in shift mode the reset synchronizers' bypass passes the pins on, so a shift never resets a chain"
