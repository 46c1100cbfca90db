#==============================================================================
# formal.mk
# Buffer clear proofs of releases 1.1 and 1.0
#==============================================================================

ECO1_SRC          ?= build/eco1/src
ECO1_FORMAL_DIR   ?= build/eco1/formal
ECO1_FORMAL_FILES := $(wildcard eco/eco1/formal/*.sv) eco/eco1/formal/clear_proof.sby
ECO1_FORMAL_UNITS := reset_sync.sv lane_rx.sv lane_drain.sv

.PHONY: eco1-proof eco1-proof-1v0 eco1-proof-marker-bad

# Release 1.1: handshake properties on abc pdr, buffer properties on smtbmc z3
eco1-proof:
	$(MAKE) -f eco/eco1/eco1.mk eco1-src ECO1_SRC=$(ECO1_SRC)
	rm -rf $(ECO1_FORMAL_DIR)/eco1
	mkdir -p $(ECO1_FORMAL_DIR)/eco1/rtl_1v1
	cp $(ECO1_FORMAL_FILES) $(ECO1_FORMAL_DIR)/eco1/
	cp $(addprefix $(ECO1_SRC)/rtl/,$(ECO1_FORMAL_UNITS)) $(ECO1_FORMAL_DIR)/eco1/rtl_1v1/
	cd $(ECO1_FORMAL_DIR)/eco1 && sby -f clear_proof.sby control
	cd $(ECO1_FORMAL_DIR)/eco1 && sby -f clear_proof.sby data

# Release 1.0 must fail the bounded reopen (review row R16)
eco1-proof-1v0:
	rm -rf $(ECO1_FORMAL_DIR)/release10
	mkdir -p $(ECO1_FORMAL_DIR)/release10/rtl_1v0
	cp $(ECO1_FORMAL_FILES) $(ECO1_FORMAL_DIR)/release10/
	cp $(addprefix rtl/,$(ECO1_FORMAL_UNITS)) $(ECO1_FORMAL_DIR)/release10/rtl_1v0/
	cd $(ECO1_FORMAL_DIR)/release10 && { sby -f clear_proof.sby release10 > sby.log 2>&1; echo $$? > sby.rc; }
	grep -q "DONE (FAIL, rc=2)" $(ECO1_FORMAL_DIR)/release10/sby.log
	grep -Eq "failed assertion clear_proof\.reopen_(core|lane) " $(ECO1_FORMAL_DIR)/release10/sby.log
	@echo "eco1-proof-1v0: release 1.0 fails the bounded reopen as expected"

# Release 1.1 with marker flags that are set but never cleared must fail
# marker_kept
eco1-proof-marker-bad:
	rm -rf $(ECO1_FORMAL_DIR)/marker_bad
	$(MAKE) -f eco/eco1/eco1.mk eco1-src ECO1_SRC=$(ECO1_FORMAL_DIR)/marker_bad/src
	patch -p1 -s -d $(ECO1_FORMAL_DIR)/marker_bad/src < eco/eco1/formal/marker_bad.patch
	mkdir -p $(ECO1_FORMAL_DIR)/marker_bad/rtl_bad
	cp $(ECO1_FORMAL_FILES) $(ECO1_FORMAL_DIR)/marker_bad/
	cp $(addprefix $(ECO1_FORMAL_DIR)/marker_bad/src/rtl/,$(ECO1_FORMAL_UNITS)) $(ECO1_FORMAL_DIR)/marker_bad/rtl_bad/
	cd $(ECO1_FORMAL_DIR)/marker_bad && { sby -f clear_proof.sby marker_bad > sby.log 2>&1; echo $$? > sby.rc; }
	grep -q "DONE (FAIL, rc=2)" $(ECO1_FORMAL_DIR)/marker_bad/sby.log
	grep -q "failed assertion clear_proof\.marker_kept " $(ECO1_FORMAL_DIR)/marker_bad/sby.log
	@echo "eco1-proof-marker-bad: flags that are never cleared fail marker_kept as expected"
