# Sourced by the ECO's stages in place of tools/laypnr_aim.tcl.  Sign-off
# times the ECO by tables alone on its own parasitics, so its repairs read
# timing that way too: no share over the tables, no crosstalk and no stack
# allowance.  The flow's own aim reads the router's paths about 200 ps worse
# than sign-off does (top run 29), which is what the first ECO's repair
# buffers chased.
set_signoff_aim -placed
