.PHONY: cts route gds views signoff
