# Synthesis, layout and picture tools, and every option that the flow gives
# them.  Versions and the tool of each step: tools/README.rst.

GATESYN ?= gatesyn
LAYPNR ?= laypnr
OPENROAD ?= openroad

# Synthesis: a gatesyn Tcl script, driven by the SYNTH_* variables
SYNTH_EFFORT ?= medium
SYNTH = $(GATESYN) tools/synth.tcl

# Layout: each stage script runs in one laypnr session
PNR = $(LAYPNR) -no_init -no_splash -threads $(THREADS) -exit

# laypnr's own commands, which the stage scripts source through PNR_HOOK_SDC
# right after reading the constraints
PNR_HOOK_SDC = tools/laypnr_aim.tcl

# The ECO's stages read timing by tables alone, as its sign-off does
PNR_HOOK_ECO_SDC = tools/laypnr_aim_eco.tcl

# laypnr's own repair settings, which the stages from the clock tree on
# source through PNR_HOOK_REPAIR before their first repair
PNR_HOOK_REPAIR = tools/laypnr_repair.tcl

# laypnr's own options for the slice's clock tree: the slew to aim at on
# the registers' clock pins
PNR_CTS_OPTIONS = -max_slew 50

# laypnr's own checks of the finished slice, through PNR_HOOK_FINISH
PNR_HOOK_FINISH = tools/laypnr_finish.tcl

# laypnr's own routing layers for the top's H-tree nets, through
# PNR_HOOK_HTREE
PNR_HOOK_HTREE = tools/laypnr_htree.tcl

# laypnr's extraction of the H-tree's held nets alone, through
# PNR_HOOK_TREE_EXTRACT
PNR_HOOK_TREE_EXTRACT = tools/laypnr_tree_extract.tcl

# OpenSTA alone, for flat timing across the levels
STA_RUN = sta -no_init -no_splash -exit

# OpenROAD itself, for pictures and for reading layouts in Python
OPENROAD_RUN = $(OPENROAD) -no_init -no_splash -exit
OPENROAD_PYTHON = $(OPENROAD) -no_init -no_splash -exit -python

# The synthesis log's line on the clock that it reached
SYNTH_CLOCK_LINE = grep -h "FLOW-040"

# KLayout's Python module, for the GDS merge
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

# Checks of continuous integration: equivalence of a placed netlist with
# the RTL, the scan shift of placed netlists, and unknowns after reset
EQUIV = tools/equiv.sh
SCAN_SHIFT = tools/poppy_scan.sh
XCHECK_RUN = tools/poppy_xcheck.sh
