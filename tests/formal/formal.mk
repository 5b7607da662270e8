# FORMAL
# The lane's WRLAT hand-off on its own, with both clocks free and either reset at any time: a full proof
# by induction and the cover traces that show it is not vacuous.
FORMAL := build/formal

.PHONY: proof-wrlat
proof-wrlat:
	@mkdir -p $(FORMAL)
	cd tests/formal && sby -f --prefix $(CURDIR)/$(FORMAL)/wrlat_sync wrlat_sync.sby > $(CURDIR)/$(FORMAL)/wrlat_sync.log 2>&1 \
		|| { grep -i 'summary\|error' $(CURDIR)/$(FORMAL)/wrlat_sync.log | tail -20; exit 1; }
	grep 'DONE\|successful' $(FORMAL)/wrlat_sync.log

CHECK_TARGETS += proof-wrlat
