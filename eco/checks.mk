# RELEASE 1.2 FINAL DEF
# Revision 2 is built from patches on the released files, so a patch that applies differently or a flow change
# after the ECO would change release 1.2 unseen. Its final DEF must have the digest recorded from release 1.2's
# clean rebuild (eco/release-1.2.sha256, written by make record-rev2-def). REV2_DEF may name another DEF.
REV2_DEF ?= $(REV2)/6_final.def
REV2_DEF_RECORD := eco/release-1.2.sha256
.PHONY: check-rev2-def check-rev2-def-fault record-rev2-def

check-rev2-def: $(REV2_DEF)
	@recorded=$$(awk 'NR == 1 && $$1 ~ /^[0-9a-f]{64}$$/ {print $$1}' $(REV2_DEF_RECORD) 2>/dev/null); \
	actual=$$(sha256sum < $(REV2_DEF) | cut -d' ' -f1); \
	if [ -z "$$recorded" ]; then echo "rev2 def: no digest in $(REV2_DEF_RECORD)"; exit 1; \
	elif [ "$$recorded" = "$$actual" ]; then echo "rev2 def: $(REV2_DEF) is release 1.2's final DEF"; \
	else echo "rev2 def: $(REV2_DEF) differs from release 1.2's final DEF ($$actual, recorded $$recorded)"; exit 1; fi

# The check must stop a DEF that differs from release 1.2's in one coordinate (the first placed cell's x).
check-rev2-def-fault: $(REV2_DEF)
	@mkdir -p build/rev2-def-fault
	perl -pe 'if (!$$done && s/(PLACED \( )(\d+)/$$1 . ($$2 + 1)/e) { $$done = 1 }' $(REV2_DEF) \
	  > build/rev2-def-fault/6_final.def
	@! cmp -s $(REV2_DEF) build/rev2-def-fault/6_final.def || { echo "rev2 def check: the copy was not changed"; exit 1; }
	@if $(MAKE) --no-print-directory check-rev2-def REV2_DEF=build/rev2-def-fault/6_final.def; then \
	  echo "FAIL rev2 def check: a changed DEF passed"; exit 1; fi
	@echo "PASS rev2 def check: the changed DEF was stopped"

# Writes the record from the DEF that make rebuilt. Run it only on a clean rebuild of the release commit.
record-rev2-def: $(REV2_DEF)
	@echo "$$(sha256sum < $(REV2_DEF) | cut -d' ' -f1)  6_final.def" > $(REV2_DEF_RECORD)
	@cat $(REV2_DEF_RECORD)

# RELEASED RTL
# rtl/ stays byte for byte as release 1.1 (commit 545442c) left it, because make rebuilds release 1.1 from it
# and the revision 2 and derivative patches apply to it. eco/release-1.1-rtl.sha256 is written from git by make
# record-rtl. RTL_ROOT may name another folder that holds an rtl/ to check.
RTL_RELEASE := 545442c
RTL_RECORD := eco/release-1.1-rtl.sha256
RTL_ROOT ?= .
.PHONY: check-rtl check-rtl-fault record-rtl

record-rtl:
	@rm -rf build/rtl-record && mkdir -p build/rtl-record/rtl
	@files=$$(git ls-tree --name-only $(RTL_RELEASE) rtl/) && [ -n "$$files" ] \
	  || { echo "record-rtl: no rtl/ at commit $(RTL_RELEASE)"; exit 1; }; \
	for file in $$files; do git show $(RTL_RELEASE):$$file > build/rtl-record/$$file || exit 1; done
	cd build/rtl-record && sha256sum rtl/* > $(CURDIR)/$(RTL_RECORD)
	@echo "record-rtl: $$(grep -c . $(RTL_RECORD)) files of rtl/ at $(RTL_RELEASE) in $(RTL_RECORD)"

check-rtl:
	@test -s $(RTL_RECORD) || { echo "rtl: $(RTL_RECORD) missing or empty"; exit 1; }
	@test -d $(RTL_ROOT)/rtl || { echo "rtl: $(RTL_ROOT)/rtl missing"; exit 1; }
	@status=0; \
	if ! (cd $(RTL_ROOT) && sha256sum --check --strict --quiet $(CURDIR)/$(RTL_RECORD)); then \
	  echo "rtl: a file of $(RTL_ROOT)/rtl differs from release 1.1's or is missing"; status=1; fi; \
	recorded=$$(awk '{print $$2}' $(RTL_RECORD) | sort); \
	added=$$(cd $(RTL_ROOT) && find rtl -type f | sort | while read -r file; do \
	  echo "$$recorded" | grep -qxF "$$file" || echo "$$file"; done); \
	if [ -n "$$added" ]; then echo "rtl: files that release 1.1 does not have: $$added"; status=1; fi; \
	if [ $$status -eq 0 ]; then echo "rtl: $(RTL_ROOT)/rtl is release 1.1's ($$(grep -c . $(RTL_RECORD)) files)"; fi; \
	exit $$status

# A copy with one byte changed in one file, a copy with a file added and a copy with a file removed must each
# fail the check.
RTL_FAULT := build/rtl-fault
check-rtl-fault:
	@rm -rf $(RTL_FAULT) && mkdir -p $(RTL_FAULT)/changed $(RTL_FAULT)/added $(RTL_FAULT)/missing
	@for copy in changed added missing; do cp -r rtl $(RTL_FAULT)/$$copy/; done
	@sed -i '1s/^./#/' $(RTL_FAULT)/changed/rtl/gcr_host.sv
	@test "$$(cmp -l rtl/gcr_host.sv $(RTL_FAULT)/changed/rtl/gcr_host.sv | wc -l)" -eq 1 \
	  || { echo "rtl check: the copy does not differ in exactly one byte"; exit 1; }
	@cp rtl/gcr_sync.sv $(RTL_FAULT)/added/rtl/gcr_sync_copy.sv
	@rm $(RTL_FAULT)/missing/rtl/gcr_gray_sync.sv
	@status=0; for copy in changed added missing; do \
	  if $(MAKE) --no-print-directory check-rtl RTL_ROOT=$(RTL_FAULT)/$$copy; then \
	    echo "FAIL rtl check: the $$copy copy passed"; status=1; \
	  else echo "PASS rtl check: the $$copy copy was stopped"; fi; \
	done; exit $$status
