# ECO 2: the register port after a core reset, on the routed top of release
# 1.3 (ECO 1's).  Both patches in eco/ go onto a copy of the sources in the
# build folder, the copy is synthesized with the release's script, and two
# stages edit and route the finished top of release 1.3.

.PHONY: eco2-sources synth-eco2 eco2-start eco2-patch edit-eco2 route-eco2 gds-eco2 \
        signoff-eco2 check-eco2-tree picture-eco2

ECO2 = $(BUILD)/agu_top_eco2
ECO2_SRC = $(ECO2)/src
ECO2_RTL = $(addprefix $(ECO2_SRC)/,$(RTL))
ECO2_DESIGN = $(ECO2)/agu_top_eco2.json

eco2-sources: $(ECO2_DESIGN)

$(ECO2_DESIGN): eco/eco1.patch eco/eco2.patch scripts/eco_sources.py $(RTL) $(wildcard sim/* tb/* model/*.py tests/cases/*.hex) \
  designs/agu_top.json
	@python3 scripts/eco_sources.py --patch eco/eco1.patch eco/eco2.patch --out $(ECO2_SRC) --design $@

$(ECO2_RTL): $(ECO2_DESIGN) ;

# Synthesis of the patched RTL, as the top's
synth-eco2: $(ECO2)/synth.v
	@cat $(ECO2)/synth_counts.txt

$(ECO2)/synth.sig: $(ECO2_RTL) tools/synth.tcl constraints/agu_top.sdc $(SLOW_LIBS) $(SLICE)/agu_slice_slow.lib FORCE
	$(call stamp,$(TOP_SETTINGS))

$(ECO2)/synth.v: $(ECO2)/synth.sig
	@echo "synthesis of the twice patched agu_top"; date +%s > $(ECO2)/synth.start
	@rm -rf $(ECO2)/stages
	@SYNTH_TOP=agu_top SYNTH_OUT=$(ECO2) SYNTH_RTL="$(ECO2_RTL)" \
	SYNTH_LIBS="$(call lib_files,SS) $(SLICE)/agu_slice_slow.lib $(MACRO_LIB)" \
	SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEF) $(SLICE)/agu_slice.lef" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_PARAMETERS="" SYNTH_BLACKBOXES="agu_slice" \
	SYNTH_SDC=constraints/agu_top.sdc SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	$(SYNTH) > $(ECO2)/synth.log 2>&1 || { tail -30 $(ECO2)/synth.log; exit 1; }
	@$(SYNTH_CLOCK_LINE) $(ECO2)/synth.log | tail -1

$(ECO2)/synth.v: override THREADS = $(TOP_THREADS)
$(ECO2)/%.odb: override THREADS = $(TOP_THREADS)
$(ECO2)/agu_top_%.lib: override THREADS = $(TOP_THREADS)

# The start must be release 1.3's layout, byte for byte.
eco2-start: $(ECO2)/start.txt

$(ECO2)/start.txt: $(ECO1)/final.def $(ECO1)/final.gds eco/release_1_3.sha256
	@mkdir -p $(@D)
	@{ echo "start of ECO 2 against release 1.3"; \
	  echo "$$(sha256sum $(ECO1)/final.def | cut -d' ' -f1)  final.def"; \
	  echo "$$(sha256sum $(ECO1)/final.gds | cut -d' ' -f1)  final.gds"; } > $@.new
	@if (cd $(ECO1) && sha256sum --quiet -c $(CURDIR)/eco/release_1_3.sha256); then \
	  echo "pass  the start's DEF and GDS are release 1.3's" >> $@.new; mv $@.new $@; cat $@; \
	else cat $@.new; echo "FAIL  the start is not release 1.3's layout"; rm -f $@.new; exit 1; fi

# Sign-off's parasitics of the start, from a run of the extraction alone
START2_SIGNOFF = $(BUILD)/signoff/agu_top_eco1_start
$(START2_SIGNOFF)/parasitics/SS.spef: $(ECO2)/start.txt $(ECO1)/synth.v $(ECO1_DESIGN)
	signoff run signoff/agu_top_eco1.toml --only parasitics -j 4 -D build=$(BUILD) --out $(START2_SIGNOFF)

$(START2_SIGNOFF)/parasitics/FF.spef: $(START2_SIGNOFF)/parasitics/SS.spef ;

# The edits: cones of the patched netlist, as edits on the start's netlist
eco2-patch: $(ECO2)/patch.tcl

$(ECO2)/patch.tcl: $(ECO2)/synth.v $(ECO2)/start.txt $(ECO1)/final.v scripts/eco_cones.py
	@python3 scripts/eco_cones.py --new $(ECO2)/synth.v --start $(ECO1)/final.v --lib $(call lib_files,SS) \
	  --macro-lib $(SLICE)/agu_slice_slow.lib --prefix eco2 --rewire --tcl $@ --summary $(ECO2)/patch_summary.txt

# The low-layer wires of the start's nets, kept free of new cells
$(ECO2)/keepout.txt: $(ECO2)/start.txt $(ECO1)/final.def scripts/eco_blocking.py flow/eco2.mk
	@python3 scripts/eco_blocking.py --def $(ECO1)/final.def --keepout '*' --out $@

# The register port's flops sit on the clk trees' leaves and on cfg_clk's.
ECO2_STAGE = ECO_NAME=eco2 ECO_PATCH=$(ECO2)/patch.tcl START_SPEF_SLOW=$(START2_SIGNOFF)/parasitics/SS.spef \
  START_SPEF_FAST=$(START2_SIGNOFF)/parasitics/FF.spef PNR_HOOK_SDC=$(PNR_HOOK_ECO_SDC) \
  ECO_LEAVES="clknet_leaf_*_top_tree_*_clock clknet_leaf_*_cfg_clk" \
  ECO_UNITS="u_reg_port.u_cfg_side.* u_reg_port.u_core_side.*"
$(eval $(call pnr_stage,$(ECO2),agu_top,flow/top,eco_edit,$(ECO1)/final.odb,$(SLICE_VIEWS) $(ECO2)/patch.tcl scripts/spef_without.py \
  $(START2_SIGNOFF)/parasitics/SS.spef $(PNR_HOOK_ECO_SDC) flow/report_procs.tcl flow/route_procs.tcl flow/top/clock_procs.tcl \
  $(PNR_HOOK_REPAIR) $(ECO2)/keepout.txt,constraints/agu_top.sdc,$(TOP_VIEWS) $(ECO2_STAGE) ECO_KEEPOUT=$(ECO2)/keepout.txt))

edit-eco2: $(ECO2)/eco_edit.odb

# Nets over the added cells, which must move for the router to reach them
$(ECO2)/eco_edit_blocking.txt: $(ECO2)/eco_edit.odb scripts/eco_blocking.py
	@python3 scripts/eco_blocking.py --start $(ECO1)/final.def --def $(ECO2)/eco_edit.def \
	  --lef $(CELL_LEFS) $(MACRO_LEF) $(SLICE)/agu_slice.lef --skip $(ECO2)/eco_edit_nets.txt --out $@

# Routing of the changed nets, on M2 to M5
ECO2_TOP_LAYER ?= M5
$(eval $(call pnr_stage,$(ECO2),agu_top,flow/top,eco_route,$(ECO2)/eco_edit.odb,$(SLICE_VIEWS) \
  $(ECO2)/eco_edit_blocking.txt scripts/spef_without.py scripts/eco_blocking.py flow/report_procs.tcl flow/route_procs.tcl flow/top/clock_procs.tcl \
  scripts/tap_report.tcl $(PNR_HOOK_FINISH) $(PNR_HOOK_ECO_SDC),constraints/agu_top.sdc,$(TOP_VIEWS) \
  ECO_NETS=$(ECO2)/eco_edit_nets.txt ECO_BLOCKING=$(ECO2)/eco_edit_blocking.txt ECO_TOP_LAYER=$(ECO2_TOP_LAYER) \
  ECO_START_CELLS=$(ECO2)/eco_edit_start_cells.txt $(ECO2_STAGE)))

route-eco2: $(ECO2)/eco_route.odb
	@cat $(ECO2)/eco_route_taps.txt $(ECO2)/eco_route_summary.txt

$(ECO2)/final.odb $(ECO2)/final.def $(ECO2)/final.v: $(ECO2)/eco_route.odb ;

gds-eco2: $(ECO2)/final.gds

$(ECO2)/final.gds: $(ECO2)/eco_route.odb $(SLICE)/final.gds flow/gds.py
	@echo "GDS of agu_top after ECO 2"
	@$(KLAYOUT_PYTHON) flow/gds.py --def $(ECO2)/final.def --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEF) \
	  $(SLICE)/agu_slice.lef --gds $(CELL_GDS) $(SLICE)/final.gds --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --top agu_top --empty fakeram7_64x256 --out $@ > $(ECO2)/gds.log 2>&1 || { cat $(ECO2)/gds.log; exit 1; }
	@cat $(ECO2)/gds.log

signoff-eco2: $(ECO2)/synth.v $(ECO2)/final.gds $(ECO2_DESIGN)
	signoff run signoff/agu_top_eco2.toml -j $(SIGNOFF_TOP_JOBS) -D build=$(BUILD) --out $(BUILD)/signoff/agu_top_eco2 \
	  $(SIGNOFF_FLAGS)

# The held H-tree's nets must come out of the ECO as they went in.
check-eco2-tree: $(ECO2)/final.def $(ECO1)/final.def
	@for def in $(ECO1)/final.def $(ECO2)/final.def; do \
	  awk '/^NETS /{inside=1} /^END NETS/{inside=0} inside && /^ *- /{keep=($$2 == "clk" || $$2 ~ /^htree_/) && $$2 !~ /^htree_tap_/} inside && keep' $$def \
	    > $$def.tree.txt; \
	done
	@nets=$$(grep -c '^ *- ' $(ECO2)/final.def.tree.txt); \
	if [ $$nets -eq 0 ]; then echo "FAIL  no held tree net found in $(ECO2)/final.def"; exit 1; fi; \
	if cmp -s $(ECO1)/final.def.tree.txt $(ECO2)/final.def.tree.txt; then \
	  echo "pass  the $$nets held tree nets are equal in the DEF, wires and connections"; \
	else echo "FAIL  the held tree nets differ:"; diff $(ECO1)/final.def.tree.txt $(ECO2)/final.def.tree.txt | head -20; exit 1; fi

# The west end of the spine with the cells that ECO 2 added marked
picture-eco2: doc/images/agu_top_eco2_west.png

$(ECO2)/added_cells.txt: $(ECO2)/final.def $(ECO1)/final.def
	@for def in $(ECO1)/final.def $(ECO2)/final.def; do \
	  awk '/^COMPONENTS/{inside=1; next} /^END COMPONENTS/{inside=0} inside && /^ *- / && $$3 !~ /^FILLER/ {print $$2}' $$def \
	    | sort > $$def.cells.txt; \
	done
	@comm -13 $(ECO1)/final.def.cells.txt $(ECO2)/final.def.cells.txt > $@
	@echo "$$(wc -l < $@) cells added"

doc/images/agu_top_eco2_west.png: $(ECO2)/added_cells.txt flow/picture.tcl
	@mkdir -p $(@D)
	@QT_QPA_PLATFORM=offscreen DEF_FILE=$(ECO2)/final.def IMAGE=$@ MACRO_LEF="$(MACRO_LEF) $(SLICE)/agu_slice.lef" \
	PICTURE_RESOLUTION=0.1 PICTURE_AREA="0 150 140 190" PICTURE_MARKED=$(ECO2)/added_cells.txt PICTURE_MARK_LAYER=M9 \
	PICTURE_NETS="clk htree_*" PICTURE_HIDDEN="Nets/Power Nets/Ground Layers/M8" \
	$(OPENROAD_RUN) flow/picture.tcl > $(ECO2)/picture.log 2>&1 || { tail -20 $(ECO2)/picture.log; exit 1; }
