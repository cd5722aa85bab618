# GCR LAYOUT
GCR_BUILD := build/gcr

# RELEASE 1.6 FINAL DEF
# gcr's revision 3 layout is its own, so its final DEF gets a digest at release (rev3/release-1.6.sha256, written
# by make record-gcr-def from the release's rebuild). GCR_DEF may name another DEF. Release 1.1's digest stays in
# eco/release-1.1.sha256.
GCR_DEF ?= $(GCR_BUILD)/6_final.def
GCR_DEF_RECORD := rev3/release-1.6.sha256
.PHONY: check-gcr-def check-gcr-def-fault record-gcr-def

check-gcr-def: $(GCR_DEF)
	@recorded=$$(awk 'NR == 1 && $$1 ~ /^[0-9a-f]{64}$$/ {print $$1}' $(GCR_DEF_RECORD) 2>/dev/null); \
	actual=$$(sha256sum < $(GCR_DEF) | cut -d' ' -f1); \
	if [ -z "$$recorded" ]; then echo "gcr def: no digest in $(GCR_DEF_RECORD)"; exit 1; \
	elif [ "$$recorded" = "$$actual" ]; then echo "gcr def: $(GCR_DEF) is release 1.6's final DEF"; \
	else echo "gcr def: $(GCR_DEF) differs from release 1.6's final DEF ($$actual, recorded $$recorded)"; exit 1; fi

# The check must stop a DEF that differs from release 1.6's in one coordinate (the first placed cell's x).
check-gcr-def-fault: $(GCR_DEF)
	@mkdir -p build/gcr-def-fault
	perl -pe 'if (!$$done && s/(PLACED \( )(\d+)/$$1 . ($$2 + 1)/e) { $$done = 1 }' $(GCR_DEF) \
	  > build/gcr-def-fault/6_final.def
	@! cmp -s $(GCR_DEF) build/gcr-def-fault/6_final.def || { echo "gcr def check: the copy was not changed"; exit 1; }
	@if $(MAKE) --no-print-directory check-gcr-def GCR_DEF=build/gcr-def-fault/6_final.def; then \
	  echo "FAIL gcr def check: a changed DEF passed"; exit 1; fi
	@echo "PASS gcr def check: the changed DEF was stopped"

record-gcr-def: $(GCR_DEF)
	@echo "$$(sha256sum < $(GCR_DEF) | cut -d' ' -f1)  6_final.def" > $(GCR_DEF_RECORD)
	@cat $(GCR_DEF_RECORD)

