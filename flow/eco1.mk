# ECO 1: ERROR_INFO on the routed top of release 1.2.  The patch in eco/
# goes onto a copy of the sources in the build folder, the copy is
# synthesized with the release's script, and two stages edit and route the
# release's finished top.

.PHONY: eco1-sources synth-eco1 eco1-start eco1-patch equiv-eco1 edit-eco1 route-eco1 gds-eco1 \
        signoff-eco1 check-eco1-tree picture-eco1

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
  START_SPEF_FAST=$(START_SIGNOFF)/parasitics/FF.spef PNR_HOOK_SDC=$(PNR_HOOK_ECO_SDC)
$(eval $(call pnr_stage,$(ECO1),agu_top,flow/top,eco1_edit,$(TOP)/final.odb,$(SLICE_VIEWS) $(ECO1)/patch.tcl scripts/spef_without.py \
  $(START_SIGNOFF)/parasitics/SS.spef $(PNR_HOOK_ECO_SDC) flow/report_procs.tcl flow/route_procs.tcl flow/top/clock_procs.tcl \
  $(PNR_HOOK_REPAIR),constraints/agu_top.sdc,$(TOP_VIEWS) $(ECO1_STAGE)))

edit-eco1: $(ECO1)/eco1_edit.odb

# The edited netlist against the patched RTL.  The routing stage does not
# wait for it: on the edited top the prover found no relation between the
# registers and ended undecided (ECO 1 run record), and sign-off's own
# equivalence of the routed ECO stands in.
EQUIV_TOP_PORTS = $(shell sed -n 's/^ *output *\(\[[0-9]*:0\] *\)\?\(scan_out\) *;/\2/p' $(ECO1)/eco1_edit.v 2>/dev/null)
equiv-eco1: $(ECO1)/equiv_edit/status.txt

$(ECO1)/equiv_edit/status.txt: $(ECO1)/eco1_edit.odb $(ECO1_RTL)
	@EQUIV_RTL="$(ECO1_RTL)" EQUIV_LIBS="$(SLOW_LIBS) $(abspath $(SLICE)/agu_slice_slow.lib)" EQUIV_CLOCKS="clk cfg_clk" \
	EQUIV_SCAN_OUTPUTS=scan_out EQUIV_BUDGET_S=1800 $(EQUIV) $(ECO1) agu_top $(ECO1)/eco1_edit.v equiv_edit

# Nets over the added cells, which must move for the router to reach them
$(ECO1)/eco1_edit_blocking.txt: $(ECO1)/eco1_edit.odb scripts/eco_blocking.py
	@python3 scripts/eco_blocking.py --start $(TOP)/final.def --def $(ECO1)/eco1_edit.def \
	  --lef $(CELL_LEFS) $(MACRO_LEF) $(SLICE)/agu_slice.lef --skip $(ECO1)/eco1_edit_nets.txt --out $@

# Routing of the changed nets, on M2 to M5
ECO1_TOP_LAYER ?= M5
$(eval $(call pnr_stage,$(ECO1),agu_top,flow/top,eco1_route,$(ECO1)/eco1_edit.odb,$(SLICE_VIEWS) \
  $(ECO1)/eco1_edit_blocking.txt scripts/spef_without.py scripts/eco_blocking.py flow/report_procs.tcl flow/route_procs.tcl flow/top/clock_procs.tcl \
  scripts/tap_report.tcl $(PNR_HOOK_FINISH) $(PNR_HOOK_ECO_SDC),constraints/agu_top.sdc,$(TOP_VIEWS) \
  ECO_NETS=$(ECO1)/eco1_edit_nets.txt ECO_BLOCKING=$(ECO1)/eco1_edit_blocking.txt ECO_TOP_LAYER=$(ECO1_TOP_LAYER) \
  ECO_START_CELLS=$(ECO1)/eco1_edit_start_cells.txt $(ECO1_STAGE)))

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

# The held H-tree's nets must come out of the ECO as they went in: their
# connections and wires, as the DEF writes them, against the start's.
check-eco1-tree: $(ECO1)/final.def $(TOP)/final.def
	@for def in $(TOP)/final.def $(ECO1)/final.def; do \
	  awk '/^NETS /{inside=1} /^END NETS/{inside=0} inside && /^ *- /{keep=($$2 == "clk" || $$2 ~ /^htree_/) && $$2 !~ /^htree_tap_/} inside && keep' $$def \
	    > $$def.tree.txt; \
	done
	@nets=$$(grep -c '^ *- ' $(ECO1)/final.def.tree.txt); \
	if [ $$nets -eq 0 ]; then echo "FAIL  no held tree net found in $(ECO1)/final.def"; exit 1; fi; \
	if cmp -s $(TOP)/final.def.tree.txt $(ECO1)/final.def.tree.txt; then \
	  echo "pass  the $$nets held tree nets are equal in the DEF, wires and connections"; \
	else echo "FAIL  the held tree nets differ:"; diff $(TOP)/final.def.tree.txt $(ECO1)/final.def.tree.txt | head -20; exit 1; fi

# The west end of the spine with the cells that the ECO added marked, from
# the DEF: every component that release 1.2's DEF lacks, fillers aside
picture-eco1: doc/images/agu_top_eco1_west.png

$(ECO1)/added_cells.txt: $(ECO1)/final.def $(TOP)/final.def
	@for def in $(TOP)/final.def $(ECO1)/final.def; do \
	  awk '/^COMPONENTS/{inside=1; next} /^END COMPONENTS/{inside=0} inside && /^ *- / && $$3 !~ /^FILLER/ {print $$2}' $$def \
	    | sort > $$def.cells.txt; \
	done
	@comm -13 $(TOP)/final.def.cells.txt $(ECO1)/final.def.cells.txt > $@
	@echo "$$(wc -l < $@) cells added"

doc/images/agu_top_eco1_west.png: $(ECO1)/added_cells.txt flow/picture.tcl
	@mkdir -p $(@D)
	@QT_QPA_PLATFORM=offscreen DEF_FILE=$(ECO1)/final.def IMAGE=$@ MACRO_LEF="$(MACRO_LEF) $(SLICE)/agu_slice.lef" \
	PICTURE_RESOLUTION=0.1 PICTURE_AREA="60 150 200 190" PICTURE_MARKED=$(ECO1)/added_cells.txt PICTURE_MARK_LAYER=M9 \
	PICTURE_NETS="clk htree_*" PICTURE_HIDDEN="Nets/Power Nets/Ground Layers/M8" \
	$(OPENROAD_RUN) flow/picture.tcl > $(ECO1)/picture.log 2>&1 || { tail -20 $(ECO1)/picture.log; exit 1; }
