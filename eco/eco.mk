# Functional ECOs on the released databases
#
# Release 1.1 (acquisition): the false-lock step of the timing loop. Its RTL
# is release 1.0's rtl/ with eco/acquisition/rtl.patch applied, in a copy
# under build/eco/acquisition/rtl; rtl/ itself stays as released.

ECO_ACQ_DIR = $(RDCH_ROOT)/build/eco/acquisition
ECO_ACQ_RTL = $(ECO_ACQ_DIR)/rtl
ECO_ACQ_PATCH = $(RDCH_ROOT)/eco/acquisition/rtl.patch

# The copy is made again whenever the patch or any RTL file changes (by content)
.PHONY: eco-rtl
eco-rtl:
	@mkdir -p $(ECO_ACQ_DIR)
	@hash=$$(cat $(ECO_ACQ_PATCH) $(RDCH_ROOT)/rtl/* | sha256sum | cut -d' ' -f1); \
	if [ -f $(ECO_ACQ_DIR)/rtl.sha ] && [ "$$(cat $(ECO_ACQ_DIR)/rtl.sha)" = "$$hash" ]; then \
	    echo "[eco rtl] up to date"; \
	else \
	    rm -rf $(ECO_ACQ_RTL) $(ECO_ACQ_DIR)/rtl.sha && cp -r $(RDCH_ROOT)/rtl $(ECO_ACQ_RTL) && \
	    (cd $(ECO_ACQ_DIR) && patch -p1 --no-backup-if-mismatch --quiet < $(ECO_ACQ_PATCH)) && \
	    echo "$$hash" > $(ECO_ACQ_DIR)/rtl.sha && echo "[eco rtl] $(ECO_ACQ_RTL) patched"; \
	fi
