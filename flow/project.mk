# Bench, protocol models, the whole sign-off and the hand-off views

.PHONY: bench model signoff handoff

bench:
	tb/run_bench.sh

model:
	$(MAKE) -C model/murphi model

# Every level to GDS, the sign-off command on each, then the project's own
# checks.  The slice's whole run ends before the top's begins, since the
# top's levels check reads it; the top's layout is built meanwhile.  Flat
# timing reads the parasitics that both whole runs write, so the checks
# start only once the runs have ended, whatever -j says.  Every check runs
# even when one before it fails, and make fails at the end.
signoff:
	@status=0; \
	$(MAKE) -k signoff-slice $(TOP)/synth.v $(TOP)/finish.odb $(TOP)/final.gds || status=1; \
	$(MAKE) -k signoff-top || status=1; \
	$(MAKE) -k flat-timing flat-timing-bad tree-sections targets-slice targets-top targets-bad check-top scan-sim xcheck \
	  || status=1; \
	exit $$status

# Hand-off views of both levels, in one folder with a manifest: GDS, routed
# database, LEF, Liberty at SS, TT and FF, final netlist with its chains,
# one SPEF (the kit has one set of extraction rules), an SDC a mode, and
# the flat timing reports
HANDOFF = $(BUILD)/handoff
HANDOFF_SDC = $(foreach level,$(SLICE)/agu_slice $(TOP)/agu_top,$(level)_func.sdc $(level)_shift.sdc)

handoff: $(SLICE)/final.gds $(SLICE_VIEWS) $(TOP)/final.gds $(TOP_HANDOFF_VIEWS) $(FLAT)/agu_slice.v $(FLAT)/agu_top.v \
  $(HANDOFF_SDC) $(foreach run,$(FLAT_RUNS),$(FLAT)/$(run).txt) $(SECTIONS)/func_slow.txt
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	cp -p $(SLICE)/final.gds $(HANDOFF)/agu_slice.gds
	cp -p $(SLICE)/final.odb $(HANDOFF)/agu_slice.odb
	cp -p $(TOP)/final.gds $(HANDOFF)/agu_top.gds
	cp -p $(TOP)/final.odb $(HANDOFF)/agu_top.odb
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

$(TOP)/agu_top_%.sdc: $(FLAT)/agu_top.v constraints/agu_top.sdc scripts/write_sdc.tcl $(SLICE_VIEWS)
	@echo "$* constraints of agu_top"
	@SIGNOFF_MODE=$* SDC_LEVEL=agu_top SDC_NETLIST=$< SDC_SPEF=$(FLAT)/agu_top.spef SDC_OUT=$@ \
	$(TOP_VIEWS) EXTRA_TYPICAL_LIBS=$(SLICE)/agu_slice_typical.lib \
	$(STA_RUN) scripts/write_sdc.tcl > $(TOP)/sdc_$*.log 2>&1 || { tail -20 $(TOP)/sdc_$*.log; exit 1; }
