# TX reset ECO on release 1.0 (doc/plan.rst, section on the TX reset ECO).
# The committed RTL, bench and flow scripts build release 1.0. This ECO's RTL and bench changes are patches
# in eco/tx_reset/, applied to a copy of rtl/ and tb/ under build/eco/tx_reset/src, and its stages work on
# a copy of the lane's released database.
ECO_TX := build/eco/tx_reset
ECO_TX_SRC := $(ECO_TX)/src
ECO_TX_PATCHES := eco/tx_reset/rtl.patch $(wildcard eco/tx_reset/tb.patch)

.PHONY: eco-tx-reset-src

# PATCHED SOURCES
eco-tx-reset-src: $(ECO_TX_SRC)/applied

$(ECO_TX_SRC)/applied: $(ECO_TX_SRC)/applied.stamp
	rm -rf $(ECO_TX_SRC)
	mkdir -p $(ECO_TX_SRC)
	cp -r rtl tb $(ECO_TX_SRC)/
	for patch in $(ECO_TX_PATCHES); do patch -s -d $(ECO_TX_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	echo $(ECO_TX_PATCHES) > $@
$(ECO_TX_SRC)/applied.stamp: $(ECO_TX_PATCHES) $(wildcard rtl/*.sv) $(shell find tb -type f)
