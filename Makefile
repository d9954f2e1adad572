# Silica-AGU build: synthesis, floorplan, power grid, scan and placement of
# the slice and the top.  The tools' command lines are in tools/tools.mk.

THREADS ?= 4
# The layout tools give the same result again only at the same thread
# count, so each level keeps its own, whatever THREADS says.
SLICE_THREADS = 4
TOP_THREADS = 8
BUILD ?= build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

include tools/tools.mk

.DELETE_ON_ERROR:
.PHONY: FORCE synth-slice floorplan-slice pdn-slice scan-slice place-slice \
        cts-slice route-slice eco-slice finish-slice gds-slice views-slice \
        picture-slice signoff-slice abstract-slice check-slice synth-top floorplan-top pdn-top scan-top \
        place-top htree-top cts-top route-top eco-top finish-top gds-top picture-top flat-timing \
        flat-timing-flow flat-timing-bad tree-sections signoff-top views-top check-top check-floorplan-bad targets-slice targets-top targets-bad

RTL ?= $(sort $(wildcard rtl/*.sv))
SLICE_RTL ?= $(RTL)
TOP_RTL ?= $(RTL)

# Kit views: slow and fast Liberty of the Vt flavours in use, macro last
VTS ?= LVT RVT
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
vt_tag = $(patsubst %VT,%,$(1))
lib_files = $(foreach vt,$(VTS), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
MACRO_LIB = $(LIB_DIR)/fakeram7_64x256.lib
SLOW_LIBS = $(call lib_files,SS) $(MACRO_LIB)
FAST_LIBS = $(call lib_files,FF) $(MACRO_LIB)
TYPICAL_LIBS = $(call lib_files,TT) $(MACRO_LIB)
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS = $(foreach vt,$(VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)
MACRO_LEF = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef

# Cells left out everywhere: flops without a scan twin, and the fractional
# drives that crowd the M1 pins.  Synthesis also leaves out the scan flops,
# which the flow swaps in after the floorplan.
DONT_USE = DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7*
SYNTH_DONT_USE = $(DONT_USE) SDF*

# Content stamps: a stage runs again when the contents of its inputs, or the
# settings named in the stamp, change; dates alone don't count.
# Sub-makes that run side by side may stamp the same stage, so each writes
# its own temporary file.
define stamp
	@mkdir -p $(@D)
	@new=$@.new.$$$$; { sha256sum $(sort $(filter-out FORCE,$^)); echo '$(strip $(1))'; } | sha256sum > $$new; \
	if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; echo "$@: inputs changed"; fi
endef

SIGNOFF_SDC_DIR = /opt/signoff

# Extra options for the sign-off command's whole runs, such as --record
# after a change that moves the recorded figures
SIGNOFF_FLAGS ?=

# Cores for each level's whole run.  The top's design-rule check is most of
# its run and takes one core a window, so a release run gives it more.
SIGNOFF_SLICE_JOBS ?= 4
SIGNOFF_TOP_JOBS ?= 4

export THREADS PLATFORM_DIR TECH_LEF MACRO_LEF DONT_USE PNR_HOOK_SDC PNR_HOOK_REPAIR PNR_HOOK_FINISH PNR_CTS_OPTIONS \
  PNR_HOOK_HTREE PNR_HOOK_TREE_EXTRACT
export CELL_LEFS := $(CELL_LEFS)
export SLOW_LIBS := $(SLOW_LIBS)
export FAST_LIBS := $(FAST_LIBS)
export TYPICAL_LIBS := $(TYPICAL_LIBS)

# ---------------------------------------------------------------- slice
SLICE = $(BUILD)/agu_slice
SLICE_SETTINGS = $(VTS) $(SYNTH_DONT_USE) $(SYNTH_EFFORT) $(SLICE_PARAMETERS)
SLICE_PARAMETERS ?=

synth-slice: $(SLICE)/synth.v
	@cat $(SLICE)/synth_counts.txt

$(SLICE)/synth.sig: $(SLICE_RTL) tools/synth.tcl constraints/agu_slice.sdc $(SLOW_LIBS) FORCE
	$(call stamp,$(SLICE_SETTINGS))

$(SLICE)/synth.v: $(SLICE)/synth.sig
	@echo "synthesis of agu_slice"; date +%s > $(SLICE)/synth.start
	@rm -rf $(SLICE)/stages
	@SYNTH_TOP=agu_slice SYNTH_OUT=$(SLICE) SYNTH_RTL="$(SLICE_RTL)" \
	SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEF)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_PARAMETERS="$(SLICE_PARAMETERS)" SYNTH_BLACKBOXES="" \
	SYNTH_SDC=constraints/agu_slice.sdc SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	$(SYNTH) > $(SLICE)/synth.log 2>&1 || { tail -30 $(SLICE)/synth.log; exit 1; }
	@$(SYNTH_CLOCK_LINE) $(SLICE)/synth.log | tail -1
	@echo "synthesis: $$(( $$(date +%s) - $$(cat $(SLICE)/synth.start) )) s"

# Layout stages of one level: $(1) level folder, $(2) design, $(3) flow folder,
# $(4) stage, $(5) previous stage's database, $(6) extra inputs, $(7) the
# constraints, $(8) extra settings for the stage's environment
define pnr_stage
$(1)/$(4).sig: $(5) flow/common.tcl $(3)/$(4).tcl $(7) $(PNR_HOOK_SDC) $(6) FORCE
	$$(call stamp,$(VTS) $(DONT_USE))

$(1)/$(4).odb: $(1)/$(4).sig
	@echo "$(4) of $(2)"; date +%s > $(1)/$(4).start
	@DESIGN=$(2) LEVEL_DIR=$(1) STAGE=$(4) STAGE_INPUT=$(5) SDC_FILE=$(7) $(8) \
	$$(PNR) -log $(1)/$(4).log $(3)/$(4).tcl > /dev/null 2>$(1)/$(4).err \
	  || { tail -30 $(1)/$(4).log; cat $(1)/$(4).err; exit 1; }
	@echo "$(4): $$$$(( $$$$(date +%s) - $$$$(cat $(1)/$(4).start) )) s"
endef

$(eval $(call pnr_stage,$(SLICE),agu_slice,flow/slice,floorplan,$(SLICE)/synth.v,,constraints/agu_slice.sdc))
$(eval $(call pnr_stage,$(SLICE),agu_slice,flow/slice,pdn,$(SLICE)/floorplan.odb,,constraints/agu_slice.sdc))
$(eval $(call pnr_stage,$(SLICE),agu_slice,flow/slice,scan,$(SLICE)/pdn.odb,,constraints/agu_slice.sdc))
$(eval $(call pnr_stage,$(SLICE),agu_slice,flow/slice,place,$(SLICE)/scan.odb,,constraints/agu_slice.sdc))
$(eval $(call pnr_stage,$(SLICE),agu_slice,flow/slice,cts,$(SLICE)/place.odb,flow/report_procs.tcl flow/route_procs.tcl $(PNR_HOOK_REPAIR) tools/tools.mk,constraints/agu_slice.sdc))
$(eval $(call pnr_stage,$(SLICE),agu_slice,flow/slice,route,$(SLICE)/cts.odb,flow/report_procs.tcl flow/route_procs.tcl $(PNR_HOOK_REPAIR),constraints/agu_slice.sdc))
$(eval $(call pnr_stage,$(SLICE),agu_slice,flow/slice,eco,$(SLICE)/route.odb,flow/report_procs.tcl flow/route_procs.tcl $(PNR_HOOK_REPAIR),constraints/agu_slice.sdc))
$(eval $(call pnr_stage,$(SLICE),agu_slice,flow/slice,finish,$(SLICE)/eco.odb,flow/report_procs.tcl flow/route_procs.tcl $(PNR_HOOK_FINISH),constraints/agu_slice.sdc))

floorplan-slice: $(SLICE)/floorplan.odb
pdn-slice: $(SLICE)/pdn.odb
scan-slice: $(SLICE)/scan.odb
place-slice: $(SLICE)/place.odb
	@cat $(SLICE)/place_summary.txt
cts-slice: $(SLICE)/cts.odb
	@cat $(SLICE)/cts_summary.txt
route-slice: $(SLICE)/route.odb
	@cat $(SLICE)/route_summary.txt
eco-slice: $(SLICE)/eco.odb
	@cat $(SLICE)/eco_summary.txt
finish-slice: $(SLICE)/finish.odb
	@cat $(SLICE)/finish_summary.txt

# GDS: the final DEF's wires with the kit's cells; the SRAM has no layout
# and stays an empty cell, which sign-off reads as a black box.
CELL_GDS = $(foreach vt,$(VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)
gds-slice: $(SLICE)/final.gds

$(SLICE)/final.gds: $(SLICE)/finish.odb flow/gds.py
	@echo "GDS of agu_slice"
	@$(KLAYOUT_PYTHON) flow/gds.py --def $(SLICE)/final.def --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEF) \
	  --gds $(CELL_GDS) --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --top agu_slice --empty fakeram7_64x256 \
	  --out $@ > $(SLICE)/gds.log 2>&1 || { cat $(SLICE)/gds.log; exit 1; }
	@cat $(SLICE)/gds.log

# Views of the routed slice for the top: its LEF, and Liberty written in one
# session a corner from constraints without port drivers
SLICE_VIEWS = $(SLICE)/agu_slice.lef $(SLICE)/agu_slice_slow.lib $(SLICE)/agu_slice_fast.lib \
  $(SLICE)/agu_slice_typical.lib $(SLICE)/agu_slice_slow_clock.txt $(SLICE)/agu_slice_fast_clock.txt
views-slice abstract-slice: $(SLICE_VIEWS)

$(SLICE)/views.sig: $(SLICE)/finish.odb flow/common.tcl flow/slice/views.tcl constraints/agu_slice.sdc FORCE
	$(call stamp,$(VTS))

$(SLICE)/agu_slice_%.lib: $(SLICE)/views.sig
	@echo "$* view of agu_slice"
	@DESIGN=agu_slice LEVEL_DIR=$(SLICE) STAGE=views_$* STAGE_INPUT=$(SLICE)/final.odb \
	SDC_FILE=constraints/agu_slice.sdc SDC_NO_DRIVERS=1 CORNERS=$* \
	$(PNR) -log $(SLICE)/views_$*.log flow/slice/views.tcl > /dev/null 2>$(SLICE)/views_$*.err \
	  || { tail -30 $(SLICE)/views_$*.log; exit 1; }

$(SLICE)/agu_slice.lef: $(SLICE)/agu_slice_slow.lib

# The mean register arrival at each corner, written with its view
$(SLICE)/agu_slice_%_clock.txt: $(SLICE)/agu_slice_%.lib ;

# A small picture of the slice's floorplan, drawn by OpenROAD from the DEF:
# macros, cells, pins and straps.  The signal wires and the M1 and M2 rails
# would cover the cells, and the names add a tenth to the file, so they are
# left out.  The viewer skips cells under a pixel high, so the picture has
# one 0.27 um row to a pixel.
picture-slice: doc/images/agu_slice.png

doc/images/agu_slice.png: $(SLICE)/finish.odb flow/picture.tcl
	@mkdir -p $(@D)
	@QT_QPA_PLATFORM=offscreen DEF_FILE=$(SLICE)/final.def IMAGE=$@ PICTURE_RESOLUTION=0.27 \
	PICTURE_HIDDEN="Layers/M1 Layers/M2 {Shape Types/Routing/*} Misc/Instances/Names" \
	$(OPENROAD_RUN) flow/picture.tcl > $(SLICE)/picture.log 2>&1 || { tail -20 $(SLICE)/picture.log; exit 1; }

# Sign-off of the slice, one whole run at a time on the machine
signoff-slice: $(SLICE)/synth.v $(SLICE)/finish.odb $(SLICE)/final.gds
	signoff run signoff/agu_slice.toml -j $(SIGNOFF_SLICE_JOBS) -D build=$(BUILD) --out $(BUILD)/signoff/agu_slice $(SIGNOFF_FLAGS)

check-slice: $(SLICE)/place.odb
	@python3 scripts/check_floorplan.py --level slice --def $(SLICE)/place.def \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEF) --flow flow/slice

$(SLICE)/synth.v: override THREADS = $(SLICE_THREADS)
$(SLICE)/%.odb: override THREADS = $(SLICE_THREADS)
$(SLICE)/agu_slice_%.lib: override THREADS = $(SLICE_THREADS)

# ---------------------------------------------------------------- top
TOP = $(BUILD)/agu_top
TOP_SETTINGS = $(VTS) $(SYNTH_DONT_USE) $(SYNTH_EFFORT)

synth-top: $(TOP)/synth.v
	@cat $(TOP)/synth_counts.txt

$(TOP)/synth.sig: $(TOP_RTL) tools/synth.tcl constraints/agu_top.sdc $(SLOW_LIBS) $(SLICE)/agu_slice_slow.lib FORCE
	$(call stamp,$(TOP_SETTINGS))

$(TOP)/synth.v: $(TOP)/synth.sig
	@echo "synthesis of agu_top"; date +%s > $(TOP)/synth.start
	@rm -rf $(TOP)/stages
	@SYNTH_TOP=agu_top SYNTH_OUT=$(TOP) SYNTH_RTL="$(TOP_RTL)" \
	SYNTH_LIBS="$(call lib_files,SS) $(SLICE)/agu_slice_slow.lib $(MACRO_LIB)" \
	SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEF) $(SLICE)/agu_slice.lef" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_PARAMETERS="" SYNTH_BLACKBOXES="agu_slice" \
	SYNTH_SDC=constraints/agu_top.sdc SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	$(SYNTH) > $(TOP)/synth.log 2>&1 || { tail -30 $(TOP)/synth.log; exit 1; }
	@$(SYNTH_CLOCK_LINE) $(TOP)/synth.log | tail -1
	@echo "synthesis: $$(( $$(date +%s) - $$(cat $(TOP)/synth.start) )) s"

$(TOP)/synth.v: override THREADS = $(TOP_THREADS)
$(TOP)/%.odb: override THREADS = $(TOP_THREADS)
$(TOP)/agu_top_%.lib: override THREADS = $(TOP_THREADS)

# The top reads the slice's views beside the kit's.
TOP_VIEWS = EXTRA_LEFS=$(SLICE)/agu_slice.lef EXTRA_SLOW_LIBS=$(SLICE)/agu_slice_slow.lib \
  EXTRA_FAST_LIBS=$(SLICE)/agu_slice_fast.lib
$(eval $(call pnr_stage,$(TOP),agu_top,flow/top,floorplan,$(TOP)/synth.v,$(SLICE_VIEWS),constraints/agu_top.sdc,$(TOP_VIEWS)))
$(eval $(call pnr_stage,$(TOP),agu_top,flow/top,pdn,$(TOP)/floorplan.odb,$(SLICE_VIEWS),constraints/agu_top.sdc,$(TOP_VIEWS)))
$(eval $(call pnr_stage,$(TOP),agu_top,flow/top,scan,$(TOP)/pdn.odb,$(SLICE_VIEWS),constraints/agu_top.sdc,$(TOP_VIEWS)))
$(eval $(call pnr_stage,$(TOP),agu_top,flow/top,place,$(TOP)/scan.odb,$(SLICE_VIEWS),constraints/agu_top.sdc,$(TOP_VIEWS)))

floorplan-top: $(TOP)/floorplan.odb
pdn-top: $(TOP)/pdn.odb
scan-top: $(TOP)/scan.odb
place-top: $(TOP)/place.odb
	@cat $(TOP)/place_summary.txt

# Clock: the H-tree from the northeast corner to the taps, then the top's
# own trees under its four taps
TOP_CLOCK = scripts/tap_report.tcl flow/top/clock_procs.tcl $(PNR_HOOK_HTREE) $(PNR_HOOK_TREE_EXTRACT)
$(eval $(call pnr_stage,$(TOP),agu_top,flow/top,htree,$(TOP)/place.odb,$(SLICE_VIEWS) $(TOP_CLOCK),constraints/agu_top.sdc,$(TOP_VIEWS)))
$(eval $(call pnr_stage,$(TOP),agu_top,flow/top,cts,$(TOP)/htree.odb,$(SLICE_VIEWS) $(TOP_CLOCK) flow/report_procs.tcl flow/route_procs.tcl $(PNR_HOOK_REPAIR),constraints/agu_top.sdc,$(TOP_VIEWS)))
$(eval $(call pnr_stage,$(TOP),agu_top,flow/top,route,$(TOP)/cts.odb,$(SLICE_VIEWS) $(TOP_CLOCK) flow/report_procs.tcl flow/route_procs.tcl $(PNR_HOOK_REPAIR),constraints/agu_top.sdc,$(TOP_VIEWS)))
$(eval $(call pnr_stage,$(TOP),agu_top,flow/top,eco,$(TOP)/route.odb,$(SLICE_VIEWS) $(TOP_CLOCK) flow/report_procs.tcl flow/route_procs.tcl $(PNR_HOOK_REPAIR),constraints/agu_top.sdc,$(TOP_VIEWS)))
$(eval $(call pnr_stage,$(TOP),agu_top,flow/top,finish,$(TOP)/eco.odb,$(SLICE_VIEWS) $(TOP_CLOCK) flow/report_procs.tcl flow/route_procs.tcl $(PNR_HOOK_FINISH),constraints/agu_top.sdc,$(TOP_VIEWS)))

htree-top: $(TOP)/htree.odb
	@cat $(TOP)/htree_taps.txt
cts-top: $(TOP)/cts.odb
	@cat $(TOP)/cts_taps.txt $(TOP)/cts_summary.txt
route-top: $(TOP)/route.odb
	@cat $(TOP)/route_summary.txt
eco-top: $(TOP)/eco.odb
	@cat $(TOP)/eco_taps.txt $(TOP)/eco_summary.txt
finish-top: $(TOP)/finish.odb
	@cat $(TOP)/finish_taps.txt $(TOP)/finish_summary.txt

$(TOP)/final.odb $(TOP)/final.def $(TOP)/final.v: $(TOP)/finish.odb ;
$(SLICE)/final.odb $(SLICE)/final.def: $(SLICE)/finish.odb ;

# GDS: the top's wires and cells with the routed slice's own GDS
gds-top: $(TOP)/final.gds

$(TOP)/final.gds: $(TOP)/finish.odb $(SLICE)/final.gds flow/gds.py
	@echo "GDS of agu_top"
	@$(KLAYOUT_PYTHON) flow/gds.py --def $(TOP)/final.def --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEF) \
	  $(SLICE)/agu_slice.lef --gds $(CELL_GDS) $(SLICE)/final.gds --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --top agu_top --empty fakeram7_64x256 --out $@ > $(TOP)/gds.log 2>&1 || { cat $(TOP)/gds.log; exit 1; }
	@cat $(TOP)/gds.log

# Views of the finished top for chip integration, one corner a session;
# CHECKED_TOP names release 1.2's top or the ECO's
TOP_HANDOFF_VIEWS = $(CHECKED_TOP)/agu_top.lef $(CHECKED_TOP)/agu_top_slow.lib $(CHECKED_TOP)/agu_top_fast.lib \
  $(CHECKED_TOP)/agu_top_typical.lib
views-top: $(TOP_HANDOFF_VIEWS)

$(CHECKED_TOP)/views.sig: $(CHECKED_TOP)/final.odb $(SLICE_VIEWS) flow/common.tcl flow/top/views.tcl constraints/agu_top.sdc FORCE
	$(call stamp,$(VTS))

$(CHECKED_TOP)/agu_top_%.lib: $(CHECKED_TOP)/views.sig
	@echo "$* view of agu_top in $(CHECKED_TOP)"
	@DESIGN=agu_top LEVEL_DIR=$(CHECKED_TOP) STAGE=views_$* STAGE_INPUT=$(CHECKED_TOP)/final.odb \
	SDC_FILE=constraints/agu_top.sdc SDC_NO_DRIVERS=1 CORNERS=$* $(TOP_VIEWS) \
	EXTRA_TYPICAL_LIBS=$(SLICE)/agu_slice_typical.lib \
	$(PNR) -log $(CHECKED_TOP)/views_$*.log flow/top/views.tcl > /dev/null 2>$(CHECKED_TOP)/views_$*.err \
	  || { tail -30 $(CHECKED_TOP)/views_$*.log; exit 1; }

$(CHECKED_TOP)/agu_top.lef: $(CHECKED_TOP)/agu_top_slow.lib

# The top's picture shows the slices' outlines with their macros, and the
# H-tree's wires alone: the power nets, the other signals and the cells
# would cover them.
picture-top: doc/images/agu_top.png

doc/images/agu_top.png: $(TOP)/finish.odb $(SLICE)/finish.odb flow/picture.tcl
	@mkdir -p $(@D)
	@QT_QPA_PLATFORM=offscreen DEF_FILE=$(TOP)/final.def IMAGE=$@ MACRO_LEF="$(MACRO_LEF) $(SLICE)/agu_slice.lef" \
	INNER_DEF=$(SLICE)/final.def INNER_MASTER=agu_slice INNER_OUTLINE_LAYER=M9 PICTURE_RESOLUTION=1.1 \
	PICTURE_NETS="clk htree_*" PICTURE_HIDDEN="Nets/Power Nets/Ground Instances/StdCells/* Layers/M8" \
	$(OPENROAD_RUN) flow/picture.tcl > $(TOP)/picture.log 2>&1 || { tail -20 $(TOP)/picture.log; exit 1; }

# The own checks of a finished top read the top that CHECKED_TOP names,
# release 1.2's by default, or an ECO's, with the sign-off run of that
# configuration.
CHECKED_TOP ?= $(TOP)
CHECKED_NAME ?= agu_top

# Flat timing of both levels on extracted wires: the top's netlist with each
# slice's netlist and parasitics by instance, each mode and corner in a
# session of its own.  The release is judged on sign-off's own extraction
# of each level, from the level's whole run, with the flow's figures
# beside in brackets.  The flow's extraction is written with the netlist
# from the final database, so that the two match, and stays the one that
# the layout stages and the hand-off read.
FLAT = $(CHECKED_TOP)/flat
FLAT_RUNS = $(foreach mode,func shift,$(foreach corner,slow fast,$(mode)_$(corner)))
SIGNOFF_SLICE_PARASITICS ?= $(BUILD)/signoff/agu_slice/parasitics
SIGNOFF_TOP_PARASITICS ?= $(BUILD)/signoff/$(CHECKED_NAME)/parasitics
flat-timing: $(foreach run,$(FLAT_RUNS),$(FLAT)/$(run).txt)
	@cat $^
	@if grep -q "^FAIL" $^; then exit 1; fi

flat-timing-flow: $(foreach run,$(FLAT_RUNS),$(FLAT)/flow/$(run).txt)
	@cat $^
	@if grep -q "^FAIL" $^; then exit 1; fi

$(FLAT)/agu_top.v: $(CHECKED_TOP)/final.odb
$(FLAT)/agu_slice.v: $(SLICE)/final.odb
$(FLAT)/agu_%.v: scripts/extract_level.tcl
	@mkdir -p $(@D)
	@LEVEL_ODB=$(filter %.odb,$^) LEVEL_NETLIST=$@ LEVEL_SPEF=$(FLAT)/agu_$*.spef \
	$(PNR) scripts/extract_level.tcl > $(FLAT)/agu_$*.log 2>&1 || { tail -20 $(FLAT)/agu_$*.log; exit 1; }

$(FLAT)/agu_%.spef: $(FLAT)/agu_%.v ;

# Sign-off's parasitics come from the level's own sign-off run, which make
# never starts for flat timing.
$(BUILD)/signoff/%.spef:
	@echo "flat timing: no parasitics at $@, which the level's sign-off run writes" >&2; exit 1

flat_corner = $(if $(filter slow,$(1)),SS,FF)
flat_libs = $(if $(filter slow,$(1)),$(SLOW_LIBS),$(FAST_LIBS))
FLAT_INPUTS = $(FLAT)/agu_top.v $(FLAT)/agu_slice.v scripts/flat_timing.tcl constraints/agu_top.sdc

# Each sign-off SPEF is checked against the level's DEF through the run's
# report, which names its inputs with their hashes.
SIGNOFF_LAYOUTS = TOP_RUN_REPORT=$(SIGNOFF_TOP_PARASITICS)/../report.json TOP_DEF=$(CHECKED_TOP)/final.def \
  SLICE_RUN_REPORT=$(SIGNOFF_SLICE_PARASITICS)/../report.json SLICE_DEF=$(SLICE)/final.def

# One session: $(1) mode, $(2) corner, $(3) report folder, $(4) reading,
# $(5) top SPEF, $(6) slice SPEF, $(7) the figures to print beside, $(8)
# settings for the session.  The report ends with its verdict, which the
# targets above read.
define flat_session
$(3)/$(1)_$(2).txt: $(FLAT_INPUTS) $(5) $(6) $(7)
	@mkdir -p $(3)
	@echo "flat timing $(1)_$(2) on the $(4) parasitics"
	@FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_DIR=$(3) FLAT_READING=$(4) $(8) \
	$(if $(7),FLAT_BESIDE=$(strip $(7:.txt=.tsv))) TOP_NETLIST=$(FLAT)/agu_top.v TOP_SPEF=$(strip $(5)) \
	SLICE_NETLIST=$(FLAT)/agu_slice.v SLICE_SPEF=$(strip $(6)) LIBS="$(call flat_libs,$(2))" \
	$(STA_RUN) scripts/flat_timing.tcl > $(3)/$(1)_$(2).log 2>&1 \
	  || { cat $(3)/$(1)_$(2).txt 2>/dev/null; tail -30 $(3)/$(1)_$(2).log; exit 1; }
endef

flat_mode = $(firstword $(subst _, ,$(1)))
flat_run_corner = $(lastword $(subst _, ,$(1)))
$(foreach run,$(FLAT_RUNS),$(eval $(call flat_session,$(call flat_mode,$(run)),$(call flat_run_corner,$(run)),$(FLAT)/flow,flow,\
  $(FLAT)/agu_top.spef,$(FLAT)/agu_slice.spef,,)))
$(foreach run,$(FLAT_RUNS),$(eval $(call flat_session,$(call flat_mode,$(run)),$(call flat_run_corner,$(run)),$(FLAT),sign-off,\
  $(SIGNOFF_TOP_PARASITICS)/$(call flat_corner,$(call flat_run_corner,$(run))).spef,\
  $(SIGNOFF_SLICE_PARASITICS)/$(call flat_corner,$(call flat_run_corner,$(run))).spef,$(FLAT)/flow/$(run).txt,$(SIGNOFF_LAYOUTS))))

# Flat timing must fail on the top's SPEF cut after half of its nets, which
# the timer reads without a warning, on an empty slice SPEF, on a missing
# one, and on the slice's SPEF with a report of another layout (the top's).
FLAT_BAD = $(BUILD)/flat_bad
FLAT_BAD_SESSION = FLAT_MODE=func FLAT_CORNER=slow FLAT_DIR=$(FLAT_BAD) FLAT_READING=sign-off \
  TOP_NETLIST=$(FLAT)/agu_top.v SLICE_NETLIST=$(FLAT)/agu_slice.v LIBS="$(SLOW_LIBS)" TOP_DEF=$(CHECKED_TOP)/final.def \
  SLICE_DEF=$(SLICE)/final.def TOP_RUN_REPORT=$(SIGNOFF_TOP_PARASITICS)/../report.json $(STA_RUN) scripts/flat_timing.tcl
FLAT_SLICE_REPORT = SLICE_RUN_REPORT=$(SIGNOFF_SLICE_PARASITICS)/../report.json

# One bad input: $(1) case, $(2) settings, $(3) the message it must give
define flat_bad_case
	@$(2) $(FLAT_BAD_SESSION) > $(FLAT_BAD)/$(1).log 2>&1; status=$$?; \
	echo "$(1): exit $$status, $$(grep -o "flat timing: .*" $(FLAT_BAD)/$(1).log | head -1)"; \
	test $$status -ne 0 && grep -q "flat timing: $(3)" $(FLAT_BAD)/$(1).log
endef

flat-timing-bad: $(FLAT_INPUTS) $(SIGNOFF_TOP_PARASITICS)/SS.spef $(SIGNOFF_SLICE_PARASITICS)/SS.spef
	@mkdir -p $(FLAT_BAD)
	@nets=$$(grep -c '^\*D_NET' $(SIGNOFF_TOP_PARASITICS)/SS.spef); \
	awk -v half=$$((nets / 2)) '/^\*D_NET/ && ++count > half { exit } { print }' \
	  $(SIGNOFF_TOP_PARASITICS)/SS.spef > $(FLAT_BAD)/agu_top_cut.spef
	@: > $(FLAT_BAD)/agu_slice_empty.spef
	$(call flat_bad_case,cut,TOP_SPEF=$(FLAT_BAD)/agu_top_cut.spef SLICE_SPEF=$(SIGNOFF_SLICE_PARASITICS)/SS.spef \
	  $(FLAT_SLICE_REPORT),[0-9]* loaded nets without parasitics)
	$(call flat_bad_case,empty,TOP_SPEF=$(SIGNOFF_TOP_PARASITICS)/SS.spef SLICE_SPEF=$(FLAT_BAD)/agu_slice_empty.spef \
	  $(FLAT_SLICE_REPORT),empty parasitics at)
	$(call flat_bad_case,missing,TOP_SPEF=$(SIGNOFF_TOP_PARASITICS)/SS.spef SLICE_SPEF=$(FLAT_BAD)/agu_slice_none.spef \
	  $(FLAT_SLICE_REPORT),no parasitics at)
	$(call flat_bad_case,stale,TOP_SPEF=$(SIGNOFF_TOP_PARASITICS)/SS.spef SLICE_SPEF=$(SIGNOFF_SLICE_PARASITICS)/SS.spef \
	  SLICE_RUN_REPORT=$(SIGNOFF_TOP_PARASITICS)/../report.json,.* was extracted from another layout)
	@echo "flat timing failed on the cut, empty, missing and stale SPEFs"

# The H-tree's taps on sign-off's extraction with the tree's held runs cut
# into 4 um pieces, the slice on sign-off's own SPEF, and the flow's reading
# beside.  Sign-off extracts each routed shape as one section, and the
# held runs are single shapes up to 160 um long, so this reading stands in
# for the latest tap while that holds.
SECTIONS = $(FLAT)/sections
tree-sections: $(SECTIONS)/func_slow.txt
	@cat $<
	@if grep -q "^FAIL" $<; then exit 1; fi

$(SECTIONS)/cut.def: $(CHECKED_TOP)/final.odb scripts/cut_tree_runs.py
	@mkdir -p $(@D)
	@python3 scripts/cut_tree_runs.py $(CHECKED_TOP)/final.def $@ --step 4

$(SECTIONS)/agu_top.spef: $(SECTIONS)/cut.def scripts/extract_sections.tcl $(SLICE)/agu_slice.lef
	@SECTIONS_DEF=$< SECTIONS_SPEF=$@ SLICE_LEF=$(SLICE)/agu_slice.lef \
	$(OPENROAD_RUN) -threads 1 scripts/extract_sections.tcl > $(SECTIONS)/extract.log 2>&1 \
	  || { tail -20 $(SECTIONS)/extract.log; exit 1; }

$(eval $(call flat_session,func,slow,$(SECTIONS),cut-tree,$(SECTIONS)/agu_top.spef,\
  $(SIGNOFF_SLICE_PARASITICS)/SS.spef,$(FLAT)/flow/func_slow.txt,SLICE_RUN_REPORT=$(SIGNOFF_SLICE_PARASITICS)/../report.json SLICE_DEF=$(SLICE)/final.def))

# Sign-off of the top, after the slice's own whole run; one whole run at a
# time on the machine
signoff-top: $(TOP)/synth.v $(TOP)/finish.odb $(TOP)/final.gds
	signoff run signoff/agu_top.toml -j $(SIGNOFF_TOP_JOBS) -D build=$(BUILD) --out $(BUILD)/signoff/agu_top $(SIGNOFF_FLAGS)

# The top's chains are stitched again after its tree, so the check reads
# the finished top.
check-top: $(CHECKED_TOP)/final.odb
	@python3 scripts/check_floorplan.py --level top --def $(CHECKED_TOP)/final.def \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEF) $(SLICE)/agu_slice.lef --flow flow/top

# The checker must fail on a slice whose west macros face the wall, with a
# flop left out of scan and signal routing up to M7.
# The targets that sign-off doesn't measure, on each finished level
TARGET_LEFS = $(TECH_LEF) $(CELL_LEFS) $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(MACRO_LEF)
targets-slice: $(SLICE)/finish.odb
	@python3 scripts/targets.py --level slice --def $(SLICE)/final.def --lef $(TARGET_LEFS)

targets-top: $(CHECKED_TOP)/final.odb
	@python3 scripts/targets.py --level top --def $(CHECKED_TOP)/final.def --lef $(TARGET_LEFS) $(SLICE)/agu_slice.lef

# The targets script must fail a slice whose RVT cells are all made SLVT.
targets-bad: $(SLICE)/finish.odb
	@sed 's/_ASAP7_75t_R /_ASAP7_75t_SL /' $(SLICE)/final.def > $(BUILD)/targets_bad.def
	@python3 scripts/targets.py --level slice --def $(BUILD)/targets_bad.def --lef $(TARGET_LEFS) \
	  > $(BUILD)/targets_bad.txt; status=$$?; cat $(BUILD)/targets_bad.txt; \
	test $$status -eq 1 && grep -q "^FAIL  slice SLVT cells" $(BUILD)/targets_bad.txt \
	  && echo "targets failed the all-SLVT slice"

check-floorplan-bad:
	@mkdir -p $(BUILD)
	@python3 scripts/check_floorplan.py --level slice --def tests/cases/bad_slice/place.def \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEF) --flow tests/cases/bad_slice/flow \
	  > $(BUILD)/check_floorplan_bad.txt; status=$$?; cat $(BUILD)/check_floorplan_bad.txt; \
	test $$status -eq 1 \
	  && grep -q "^FAIL  macro 0 orientation" $(BUILD)/check_floorplan_bad.txt \
	  && grep -q "^FAIL  every flop is a scan flop" $(BUILD)/check_floorplan_bad.txt \
	  && grep -q "^FAIL  routing layers: M2-M7" $(BUILD)/check_floorplan_bad.txt \
	  && echo "check_floorplan failed the bad slice on all three faults"

include flow/eco1.mk
include flow/eco2.mk
include flow/ci.mk
include flow/project.mk
