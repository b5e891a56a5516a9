# Equivalence of the released configuration with release 1.0

# The partition's netlist at LOOKAHEAD 5 is synthesized from the RTL of release 1.0 and from the
# present RTL, with the same script, and eqcheck proves the two equal register by register. The
# tile's RTL has not changed since release 1.0, and the tile reads the partition as a black box.
RELEASE_10 = 7b20628
RELEASE_EQ = build/release_eq
RELEASE_EQ_REAL = $(abspath $(shell readlink -m $(RELEASE_EQ)))
RELEASE_EQ_LIBS = $(PORT_SS_LIBS) $(PORT_MACRO_LIBS)

# $(1): folder, $(2): checkout, $(3): extra make words
release_eq_synth = rm -rf $(RELEASE_EQ_REAL)/$(1); \
	$(MAKE) --no-print-directory -C $(2) PORT_BUILD=$(RELEASE_EQ_REAL)/$(1) PORT_THREADS=$(PORT_THREADS) $(3) \
		$(RELEASE_EQ_REAL)/$(1)/1_synth.v > $(RELEASE_EQ_REAL)/$(1).log 2>&1 \
		|| { tail -n 20 $(RELEASE_EQ_REAL)/$(1).log; echo "release-eq: synthesis of $(1) failed"; exit 1; }; \
	grep -h "^vt:" $(RELEASE_EQ_REAL)/$(1).log | sed "s/^/release-eq: $(1): /"

# $(1): candidate folder
release_eq_prove = rm -rf $(RELEASE_EQ_REAL)/proof_$(1); mkdir -p $(RELEASE_EQ_REAL)/proof_$(1)/in; \
	cp $(RELEASE_EQ_REAL)/release10/1_synth.v $(RELEASE_EQ_REAL)/proof_$(1)/in/golden.v; \
	cp $(RELEASE_EQ_REAL)/$(1)/1_synth.v $(RELEASE_EQ_REAL)/proof_$(1)/in/candidate.v; \
	cd $(RELEASE_EQ_REAL)/proof_$(1) && eqcheck in/golden.v in/candidate.v --top arb_port $(addprefix --lib ,$(RELEASE_EQ_LIBS)) \
		--paired --clock core_clk --threads $(PORT_THREADS) --wall 900 --report report.json --log eqcheck.log > run.log 2>&1

.PHONY: release-eq release-eq-fails
release-eq:
	@mkdir -p $(RELEASE_EQ_REAL)
	@echo "release-eq: checking out $(RELEASE_10)"
	@rm -rf $(RELEASE_EQ_REAL)/checkout; git worktree prune; \
		git worktree add --detach $(RELEASE_EQ_REAL)/checkout $(RELEASE_10) > $(RELEASE_EQ_REAL)/checkout.log 2>&1 \
		|| { cat $(RELEASE_EQ_REAL)/checkout.log; echo "release-eq: no checkout of $(RELEASE_10)"; exit 1; }
	@$(call release_eq_synth,release10,$(RELEASE_EQ_REAL)/checkout,)
	@git worktree remove --force $(RELEASE_EQ_REAL)/checkout
	@$(call release_eq_synth,present,$(CURDIR),)
	@if cmp -s $(RELEASE_EQ_REAL)/release10/1_synth.v $(RELEASE_EQ_REAL)/present/1_synth.v; then \
		echo "release-eq: the two netlists are identical byte for byte"; \
		else echo "release-eq: the two netlists differ in text"; fi
	@$(call release_eq_prove,present); status=$$?; grep -h "^EQUIVALENT\|^NOT-EQUIVALENT\|^UNCHECK\|^NO-ANSWER\|golden:\|candidate:\|certificate" \
		$(RELEASE_EQ_REAL)/proof_present/run.log | sed "s/^ */release-eq: /"; \
		if [ $$status -ne 0 ]; then echo "release-eq: FAIL, eqcheck exit $$status, log in $(RELEASE_EQ_REAL)/proof_present"; exit 1; fi
	@echo "release-eq: PASS, the partition at LOOKAHEAD 5 equals release 1.0"

# The proof must fail on a netlist of another configuration (LOOKAHEAD 4)
release-eq-fails:
	@test -f $(RELEASE_EQ_REAL)/release10/1_synth.v || { echo "release-eq: run make release-eq first"; exit 1; }
	@$(call release_eq_synth,lookahead4,$(CURDIR),PORT_DEFINES=ARB_LOOKAHEAD=4)
	@if $(call release_eq_prove,lookahead4); then cat $(RELEASE_EQ_REAL)/proof_lookahead4/run.log; \
		echo "release-eq: the proof passed a netlist at LOOKAHEAD 4"; exit 1; fi
	@grep -h "^NOT-EQUIVALENT" $(RELEASE_EQ_REAL)/proof_lookahead4/run.log | sed "s/^/release-eq: /"
	@grep -q "^NOT-EQUIVALENT" $(RELEASE_EQ_REAL)/proof_lookahead4/run.log
	@echo "release-eq: the proof rejects the netlist at LOOKAHEAD 4, as it must"
