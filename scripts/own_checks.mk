# Scan shift and four-state reset checks

OWN_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
OWN_PYTHON ?= $(or $(PYTHON),python3)
OWN_FINAL = $(OWN_ROOT)/build/flow/$(1)/results/asap7/$(1)/$(OWN_VARIANT_$(1))/6_final.v
OWN_VARIANT_rdch_group ?= eco
OWN_VARIANT_rdch_top ?= eco
SCAN_WORK ?= $(OWN_ROOT)/build/scan_shift
XRESET_WORK ?= $(OWN_ROOT)/build/xreset

# Set OWN_PENDING=signoff/pending to record a miss there and clear the row on a pass
OWN_PENDING ?=
OWN_PENDING_ARGUMENT = $(if $(OWN_PENDING),--pending $(OWN_PENDING))

.PHONY: scan-shift-rdch_group scan-shift-rdch_top scan-shift-bad xreset xreset-bad

# Scan shift through every chain of a level's netlist
scan-shift-rdch_group:
	$(OWN_PYTHON) $(OWN_ROOT)/scripts/scan_shift.py rdch_group \
	    --netlist $(or $(NETLIST),$(call OWN_FINAL,rdch_group)) \
	    --work $(SCAN_WORK)/rdch_group $(OWN_PENDING_ARGUMENT)

scan-shift-rdch_top:
	$(OWN_PYTHON) $(OWN_ROOT)/scripts/scan_shift.py rdch_top \
	    --netlist $(or $(NETLIST),$(call OWN_FINAL,rdch_top)) \
	    --partition $(or $(PARTITION_NETLIST),$(call OWN_FINAL,rdch_group)) \
	    --work $(SCAN_WORK)/rdch_top $(OWN_PENDING_ARGUMENT)

# Show the scan check failing on a partition netlist with chain 3 cut (found by the
# trace) and one flop of chain 4 with its scan enable tied low (found by simulation)
SCAN_BAD_SOURCE ?= $(call OWN_FINAL,rdch_group)

scan-shift-bad:
	mkdir -p $(SCAN_WORK)/bad
	$(OWN_PYTHON) $(OWN_ROOT)/tests/cases/scan/break_chain.py --netlist $(SCAN_BAD_SOURCE) --fault si \
	    --output $(SCAN_WORK)/bad/rdch_group_si.v
	if $(OWN_PYTHON) $(OWN_ROOT)/scripts/scan_shift.py rdch_group --netlist $(SCAN_WORK)/bad/rdch_group_si.v \
	    --work $(SCAN_WORK)/bad/si > $(SCAN_WORK)/bad/si.log 2>&1; then \
	    cat $(SCAN_WORK)/bad/si.log; echo "scan_shift passed a netlist with chain 3 cut"; exit 1; fi
	cat $(SCAN_WORK)/bad/si.log
	grep -Eq "^ +3 .*FAIL trace: broken after" $(SCAN_WORK)/bad/si.log
	$(OWN_PYTHON) $(OWN_ROOT)/tests/cases/scan/break_chain.py --netlist $(SCAN_BAD_SOURCE) --fault se \
	    --output $(SCAN_WORK)/bad/rdch_group_se.v
	if $(OWN_PYTHON) $(OWN_ROOT)/scripts/scan_shift.py rdch_group --netlist $(SCAN_WORK)/bad/rdch_group_se.v \
	    --work $(SCAN_WORK)/bad/se > $(SCAN_WORK)/bad/se.log 2>&1; then \
	    cat $(SCAN_WORK)/bad/se.log; echo "scan_shift passed a netlist with a scan enable tied low"; exit 1; fi
	cat $(SCAN_WORK)/bad/se.log
	grep -Eq "^ +4 +adc_clk +[0-9]+ +[01] +FAIL" $(SCAN_WORK)/bad/se.log
	@echo "scan_shift failed on both broken netlists, as it must"

# Four-state reset simulation of the RTL
xreset:
	$(OWN_PYTHON) $(OWN_ROOT)/scripts/xreset.py --work $(XRESET_WORK)/rtl $(OWN_PENDING_ARGUMENT)

# Show it failing on an RTL copy whose bvalid register has no reset
xreset-bad:
	$(OWN_PYTHON) $(OWN_ROOT)/tests/cases/xreset/drop_bvalid_reset.py $(XRESET_WORK)/bad_rtl
	if $(OWN_PYTHON) $(OWN_ROOT)/scripts/xreset.py --rtl $(XRESET_WORK)/bad_rtl --work $(XRESET_WORK)/bad \
	    > $(XRESET_WORK)/bad.log 2>&1; then \
	    cat $(XRESET_WORK)/bad.log; echo "xreset passed an RTL copy with bvalid out of reset"; exit 1; fi
	cat $(XRESET_WORK)/bad.log
	grep -q "FAIL s_axi_bvalid" $(XRESET_WORK)/bad.log
	@echo "xreset failed on the RTL copy without the bvalid reset, as it must"
