# Credit-return ECO (release 1.2)

ECO_CRD = eco/crd_due
ECO_CRD_BUILD ?= build/crd_due
ECO_CRD_SRC = $(ECO_CRD_BUILD)/src

# Patched copy of the sources
# The copy is made again on every call, so that it never holds a patch that was since changed.
.PHONY: eco-crd-due-src eco-crd-due-src-fails
eco-crd-due-src:
	python3 scripts/eco_copy.py --eco $(ECO_CRD) --out $(ECO_CRD_SRC)

# A patch whose context no longer matches the sources must stop the copy
eco-crd-due-src-fails:
	@rm -rf $(ECO_CRD_BUILD)/stale; mkdir -p $(ECO_CRD_BUILD)/stale/eco
	@sed '0,/logic \[8:0\]       ready_next;/s//logic [8:0]       ready_now;/' $(ECO_CRD)/rtl.patch > $(ECO_CRD_BUILD)/stale/eco/rtl.patch
	@if cmp -s $(ECO_CRD)/rtl.patch $(ECO_CRD_BUILD)/stale/eco/rtl.patch; then echo "eco: the context line to damage was not found"; exit 1; fi
	@if python3 scripts/eco_copy.py --eco $(ECO_CRD_BUILD)/stale/eco --out $(ECO_CRD_BUILD)/stale/src > $(ECO_CRD_BUILD)/stale/copy.log 2>&1; then \
		cat $(ECO_CRD_BUILD)/stale/copy.log; echo "eco: a stale patch was applied"; exit 1; fi
	@tail -n 3 $(ECO_CRD_BUILD)/stale/copy.log
	@grep -q "rtl.patch does not apply cleanly" $(ECO_CRD_BUILD)/stale/copy.log
	@echo "eco: the copy refuses a stale patch, as it must"
