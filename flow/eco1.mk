# ECO 1: ERROR_INFO on the routed top of release 1.2.  The patch in eco/
# goes onto a copy of the sources in the build folder, the copy is
# synthesized with the release's script, and two stages edit and route the
# release's finished top.

.PHONY: eco1-sources synth-eco1 eco1-start eco1-patch equiv-eco1 edit-eco1 route-eco1 gds-eco1 \
        signoff-eco1 views-eco1 picture-eco1

ECO1 = $(BUILD)/agu_top_eco1
ECO1_SRC = $(ECO1)/src
ECO1_RTL = $(addprefix $(ECO1_SRC)/,$(RTL))
ECO1_DESIGN = $(ECO1)/agu_top_eco1.json

eco1-sources: $(ECO1_DESIGN)

$(ECO1_DESIGN): eco/eco1.patch scripts/eco_sources.py $(RTL) $(wildcard sim/* tb/* model/*.py tests/cases/*.hex) \
  designs/agu_top.json
	@python3 scripts/eco_sources.py --patch eco/eco1.patch --out $(ECO1_SRC) --design $@

$(ECO1_RTL): $(ECO1_DESIGN) ;

# Synthesis of the patched RTL, as the top's
synth-eco1: $(ECO1)/synth.v
	@cat $(ECO1)/synth_counts.txt

$(ECO1)/synth.sig: $(ECO1_RTL) tools/synth.tcl constraints/agu_top.sdc $(SLOW_LIBS) $(SLICE)/agu_slice_slow.lib FORCE
	$(call stamp,$(TOP_SETTINGS))

$(ECO1)/synth.v: $(ECO1)/synth.sig
	@echo "synthesis of the patched agu_top"; date +%s > $(ECO1)/synth.start
	@rm -rf $(ECO1)/stages
	@SYNTH_TOP=agu_top SYNTH_OUT=$(ECO1) SYNTH_RTL="$(ECO1_RTL)" \
	SYNTH_LIBS="$(call lib_files,SS) $(SLICE)/agu_slice_slow.lib $(MACRO_LIB)" \
	SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEF) $(SLICE)/agu_slice.lef" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_PARAMETERS="" SYNTH_BLACKBOXES="agu_slice" \
	SYNTH_SDC=constraints/agu_top.sdc SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	$(SYNTH) > $(ECO1)/synth.log 2>&1 || { tail -30 $(ECO1)/synth.log; exit 1; }
	@$(SYNTH_CLOCK_LINE) $(ECO1)/synth.log | tail -1

$(ECO1)/synth.v: override THREADS = $(TOP_THREADS)
$(ECO1)/%.odb: override THREADS = $(TOP_THREADS)
$(ECO1)/agu_top_%.lib: override THREADS = $(TOP_THREADS)

# The start must be release 1.2's layout, byte for byte.
eco1-start: $(ECO1)/start.txt

$(ECO1)/start.txt: $(TOP)/final.def $(TOP)/final.gds eco/release_1_2.sha256
	@mkdir -p $(@D)
	@{ echo "start of ECO 1 against release 1.2"; \
	  echo "$$(sha256sum $(TOP)/final.def | cut -d' ' -f1)  final.def"; \
	  echo "$$(sha256sum $(TOP)/final.gds | cut -d' ' -f1)  final.gds"; } > $@.new
	@if (cd $(TOP) && sha256sum --quiet -c $(CURDIR)/eco/release_1_2.sha256); then \
	  echo "pass  the start's DEF and GDS are release 1.2's" >> $@.new; mv $@.new $@; cat $@; \
	else cat $@.new; echo "FAIL  the start is not release 1.2's layout"; rm -f $@.new; exit 1; fi

# Sign-off's parasitics of the start, from a run of the extraction alone
START_SIGNOFF = $(BUILD)/signoff/agu_top_start
$(START_SIGNOFF)/parasitics/SS.spef: $(ECO1)/start.txt $(TOP)/synth.v
	signoff run signoff/agu_top.toml --only parasitics -j 4 -D build=$(BUILD) --out $(START_SIGNOFF)

$(START_SIGNOFF)/parasitics/FF.spef: $(START_SIGNOFF)/parasitics/SS.spef ;

# The edits: cones of the patched netlist, as edits on the start's netlist
eco1-patch: $(ECO1)/patch.tcl

$(ECO1)/patch.tcl: $(ECO1)/synth.v $(ECO1)/start.txt $(TOP)/final.v scripts/eco_cones.py
	@python3 scripts/eco_cones.py --new $(ECO1)/synth.v --start $(TOP)/final.v --lib $(call lib_files,SS) \
	  --macro-lib $(SLICE)/agu_slice_slow.lib --tcl $@ --summary $(ECO1)/patch_summary.txt

ECO1_STAGE = ECO_PATCH=$(ECO1)/patch.tcl START_SPEF_SLOW=$(START_SIGNOFF)/parasitics/SS.spef \
  START_SPEF_FAST=$(START_SIGNOFF)/parasitics/FF.spef
$(eval $(call pnr_stage,$(ECO1),agu_top,flow/top,eco1_edit,$(TOP)/final.odb,$(SLICE_VIEWS) $(ECO1)/patch.tcl \
  $(START_SIGNOFF)/parasitics/SS.spef flow/report_procs.tcl flow/route_procs.tcl flow/top/clock_procs.tcl \
  $(PNR_HOOK_REPAIR),constraints/agu_top.sdc,$(TOP_VIEWS) $(ECO1_STAGE)))

edit-eco1: $(ECO1)/eco1_edit.odb

# The edited netlist against the patched RTL, before any routing
EQUIV_TOP_PORTS = $(shell sed -n 's/^ *output *\(\[[0-9]*:0\] *\)\?\(scan_out\) *;/\2/p' $(ECO1)/eco1_edit.v 2>/dev/null)
equiv-eco1: $(ECO1)/equiv_edit/status.txt

$(ECO1)/equiv_edit/status.txt: $(ECO1)/eco1_edit.odb $(ECO1_RTL)
	@EQUIV_RTL="$(ECO1_RTL)" EQUIV_LIBS="$(SLOW_LIBS) $(abspath $(SLICE)/agu_slice_slow.lib)" EQUIV_CLOCKS="clk cfg_clk" \
	EQUIV_SCAN_OUTPUTS=scan_out EQUIV_BUDGET_S=1800 $(EQUIV) $(ECO1) agu_top $(ECO1)/eco1_edit.v equiv_edit

# Routing of the changed nets, on M2 to M5
ECO1_TOP_LAYER ?= M5
$(eval $(call pnr_stage,$(ECO1),agu_top,flow/top,eco1_route,$(ECO1)/eco1_edit.odb,$(SLICE_VIEWS) \
  $(ECO1)/equiv_edit/status.txt flow/report_procs.tcl flow/route_procs.tcl flow/top/clock_procs.tcl \
  scripts/tap_report.tcl $(PNR_HOOK_FINISH),constraints/agu_top.sdc,$(TOP_VIEWS) \
  ECO_NETS=$(ECO1)/eco1_edit_nets.txt ECO_TOP_LAYER=$(ECO1_TOP_LAYER)))

route-eco1: $(ECO1)/eco1_route.odb
	@cat $(ECO1)/eco1_route_taps.txt $(ECO1)/eco1_route_summary.txt

$(ECO1)/final.odb $(ECO1)/final.def $(ECO1)/final.v: $(ECO1)/eco1_route.odb ;

gds-eco1: $(ECO1)/final.gds

$(ECO1)/final.gds: $(ECO1)/eco1_route.odb $(SLICE)/final.gds flow/gds.py
	@echo "GDS of agu_top after ECO 1"
	@$(KLAYOUT_PYTHON) flow/gds.py --def $(ECO1)/final.def --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEF) \
	  $(SLICE)/agu_slice.lef --gds $(CELL_GDS) $(SLICE)/final.gds --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --top agu_top --empty fakeram7_64x256 --out $@ > $(ECO1)/gds.log 2>&1 || { cat $(ECO1)/gds.log; exit 1; }
	@cat $(ECO1)/gds.log

signoff-eco1: $(ECO1)/synth.v $(ECO1)/final.gds $(ECO1_DESIGN)
	signoff run signoff/agu_top_eco1.toml -j $(SIGNOFF_TOP_JOBS) -D build=$(BUILD) --out $(BUILD)/signoff/agu_top_eco1 \
	  $(SIGNOFF_FLAGS)
