.PHONY: scan-check
