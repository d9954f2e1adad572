# Bench, protocol models, the whole sign-off and the hand-off views

.PHONY: bench model signoff handoff handoff-files

bench:
	tb/run_bench.sh

model:
	$(MAKE) -C model/murphi model

# Every level to GDS, the sign-off command on each, then the project's own
# checks.  The slice's whole run goes while the tops are built: release
# 1.2's top, ECO 1 on it and ECO 2 on ECO 1's, each ECO from sign-off's
# extraction of its start.  The tops' levels check reads the slice's run,
# so their three whole runs start once it has ended, and go side by side.
# Flat timing reads the parasitics that the whole runs write, so the checks
# start only once the runs have ended.  Every check runs even when one
# before it fails, and make fails at the end.
OWN_CHECKS_TOP = flat-timing tree-sections targets-top check-top scan-sim xcheck
ECO1_CHECKS = CHECKED_TOP=$(ECO1) CHECKED_NAME=agu_top_eco1 XCHECK_RTL="$(ECO1_RTL)"
ECO2_CHECKS = CHECKED_TOP=$(ECO2) CHECKED_NAME=agu_top_eco2 XCHECK_RTL="$(ECO2_RTL)"

signoff:
	@status=0; \
	$(MAKE) -k $(SLICE)/synth.v $(SLICE)/finish.odb $(SLICE)/final.gds || status=1; \
	$(MAKE) -k signoff-slice & slice=$$!; \
	$(MAKE) -k $(TOP)/synth.v $(TOP)/finish.odb $(TOP)/final.gds $(ECO1)/final.gds $(ECO1)/synth.v $(ECO1_DESIGN) \
	  $(ECO2)/final.gds $(ECO2)/synth.v $(ECO2_DESIGN) || status=1; \
	wait $$slice || status=1; \
	$(MAKE) -k signoff-top & top=$$!; \
	$(MAKE) -k signoff-eco1 & eco1=$$!; \
	$(MAKE) -k signoff-eco2 & eco2=$$!; \
	wait $$top || status=1; \
	wait $$eco1 || status=1; \
	wait $$eco2 || status=1; \
	$(MAKE) -k $(OWN_CHECKS_TOP) flat-timing-bad targets-slice targets-bad || status=1; \
	$(MAKE) -k $(ECO1_CHECKS) $(OWN_CHECKS_TOP) || status=1; \
	$(MAKE) -k $(ECO2_CHECKS) $(OWN_CHECKS_TOP) || status=1; \
	exit $$status

# Hand-off views of both levels, in one folder with a manifest: GDS, routed
# database, LEF, Liberty at SS, TT and FF, final netlist with its chains,
# one SPEF (the kit has one set of extraction rules), an SDC a mode, and
# the flat timing reports.  Release 1.4 hands off ECO 2's top.
HANDOFF = $(BUILD)/handoff
HANDOFF_SDC = $(foreach level,$(SLICE)/agu_slice $(CHECKED_TOP)/agu_top,$(level)_func.sdc $(level)_shift.sdc)

handoff:
	$(MAKE) $(ECO2_CHECKS) handoff-files

handoff-files: $(SLICE)/final.gds $(SLICE_VIEWS) $(CHECKED_TOP)/final.gds $(TOP_HANDOFF_VIEWS) $(FLAT)/agu_slice.v \
  $(FLAT)/agu_top.v $(HANDOFF_SDC) $(foreach run,$(FLAT_RUNS),$(FLAT)/$(run).txt) $(SECTIONS)/func_slow.txt
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	cp -p $(SLICE)/final.gds $(HANDOFF)/agu_slice.gds
	cp -p $(SLICE)/final.odb $(HANDOFF)/agu_slice.odb
	cp -p $(CHECKED_TOP)/final.gds $(HANDOFF)/agu_top.gds
	cp -p $(CHECKED_TOP)/final.odb $(HANDOFF)/agu_top.odb
	cp -p $(SLICE_VIEWS) $(TOP_HANDOFF_VIEWS) $(HANDOFF_SDC) $(HANDOFF)/
	cp -p $(FLAT)/agu_slice.v $(FLAT)/agu_slice.spef $(FLAT)/agu_top.v $(FLAT)/agu_top.spef $(HANDOFF)/
	cp -p $(FLAT)/*.txt $(FLAT)/*.rpt $(HANDOFF)/
	cp -p $(SECTIONS)/func_slow.txt $(HANDOFF)/tree_sections_func_slow.txt
	python3 scripts/manifest.py $(HANDOFF) --build $(BUILD) > $(HANDOFF)/MANIFEST.txt
	@cat $(HANDOFF)/MANIFEST.txt

# Each level's constraints in each mode, read by the timer on the final
# netlist and extraction at every corner and written back as plain SDC
$(SLICE)/agu_slice_%.sdc: $(FLAT)/agu_slice.v constraints/agu_slice.sdc scripts/write_sdc.tcl
	@echo "$* constraints of agu_slice"
	@SIGNOFF_MODE=$* SDC_LEVEL=agu_slice SDC_NETLIST=$< SDC_SPEF=$(FLAT)/agu_slice.spef SDC_OUT=$@ \
	$(STA_RUN) scripts/write_sdc.tcl > $(SLICE)/sdc_$*.log 2>&1 || { tail -20 $(SLICE)/sdc_$*.log; exit 1; }

$(CHECKED_TOP)/agu_top_%.sdc: $(FLAT)/agu_top.v constraints/agu_top.sdc scripts/write_sdc.tcl $(SLICE_VIEWS)
	@echo "$* constraints of agu_top"
	@SIGNOFF_MODE=$* SDC_LEVEL=agu_top SDC_NETLIST=$< SDC_SPEF=$(FLAT)/agu_top.spef SDC_OUT=$@ \
	$(TOP_VIEWS) EXTRA_TYPICAL_LIBS=$(SLICE)/agu_slice_typical.lib \
	$(STA_RUN) scripts/write_sdc.tcl > $(CHECKED_TOP)/sdc_$*.log 2>&1 || { tail -20 $(CHECKED_TOP)/sdc_$*.log; exit 1; }
