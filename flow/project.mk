# Bench, protocol models, the whole sign-off and the hand-off views

.PHONY: bench model signoff handoff

bench:
	tb/run_bench.sh

model:
	$(MAKE) -C model/murphi model

# Every level to GDS, the sign-off command on each, then the project's own
# checks.  The slice's whole run comes first: the top's levels check reads it.
# Every check runs even when one before it fails, and make fails at the end.
signoff:
	$(MAKE) -k signoff-slice signoff-top flat-timing drop-top targets-slice targets-top targets-bad \
	  check-top scan-sim xcheck

# Hand-off views of both levels
HANDOFF = $(BUILD)/handoff

handoff: $(SLICE)/final.gds $(SLICE_VIEWS) $(TOP)/final.gds $(TOP_HANDOFF_VIEWS) $(FLAT)/agu_slice.v $(FLAT)/agu_top.v
	@mkdir -p $(HANDOFF)
	cp $(SLICE)/final.gds $(HANDOFF)/agu_slice.gds
	cp $(TOP)/final.gds $(HANDOFF)/agu_top.gds
	cp $(SLICE_VIEWS) $(TOP_HANDOFF_VIEWS) $(HANDOFF)/
	cp $(FLAT)/agu_slice.v $(FLAT)/agu_slice.spef $(FLAT)/agu_top.v $(FLAT)/agu_top.spef $(HANDOFF)/
	cp constraints/agu_slice.sdc constraints/agu_top.sdc $(HANDOFF)/
	@ls -l $(HANDOFF)
