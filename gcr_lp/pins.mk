# PIN POSITIONS
# gcr_lp is a drop-in for gcr, so every pin of its final DEF (or of a built abstract) must have release 1.1's
# layer and rectangle, on the same edge of the same outline. views/gcr.lef is release 1.1's abstract, unchanged
# since route-09 was adopted.
PIN_DEF ?= $(GCR_LP_BUILD)/6_final.def
PIN_REFERENCE := views/gcr.lef
.PHONY: gcr_lp-check-pins gcr_lp-check-pins-fault

gcr_lp-check-pins:
	@$(PYTHON) flow/check_pins.py $(PIN_DEF) $(PIN_REFERENCE) gcr

# FAULT RUN
# gcr's own DEF, whose pins are release 1.1's, must pass. Its pins may be PLACED or FIXED. Its copies must fail on exactly the pins changed: vin_data[5] one Metal3
# track up and clk on Metal4 (with vout_data[0] and vout_data[1] written again in orientations W and FS at the
# same place, which must pass), vout_strobe removed, and a copy cut off inside the PINS section, which cannot
# be read. The copies keep the header and PINS section only, which is all that the check reads. The base DEF is
# read and never made here, because a prerequisite on it would let make rerun a stage of the released level.
PIN_FAULT_BASE ?= build/gcr/6_final.def
PIN_FAULT := build/gcr_lp-pins-fault

gcr_lp-check-pins-fault:
	@rm -rf $(PIN_FAULT) && mkdir -p $(PIN_FAULT)
	@$(PYTHON) flow/check_pins.py $(PIN_FAULT_BASE) $(PIN_REFERENCE) gcr > $(PIN_FAULT)/base.txt; \
	status=$$?; cat $(PIN_FAULT)/base.txt; \
	[ $$status -eq 0 ] || { echo "FAIL pin check: $(PIN_FAULT_BASE) did not pass"; exit 1; }

	@awk '/^TRACKS Y / { step[$$(NF - 1)] = $$7 } \
	  /^PINS / { inside = 1 } \
	  inside && /^    - / { pin = $$2 } \
	  pin == "clk" && $$2 == "LAYER" { sub(/LAYER Metal2/, "LAYER Metal4") } \
	  pin == "vin_data[5]" && $$2 == "LAYER" { layer = $$3 } \
	  pin == "vin_data[5]" && ($$2 == "PLACED" || $$2 == "FIXED") { \
	    if (!step[layer]) { print "no track step for " layer > "/dev/stderr"; exit 1 } \
	    sub(/\( [0-9]+ [0-9]+ \)/, "( " $$4 " " ($$5 + step[layer]) " )") } \
	  pin ~ /^vout_data\[[01]\]$$/ && $$2 == "LAYER" { layer = $$3; x1 = $$5; y1 = $$6; x2 = $$9; y2 = $$10; next } \
	  pin ~ /^vout_data\[[01]\]$$/ && ($$2 == "PLACED" || $$2 == "FIXED") && $$7 == "N" { \
	    width = x2 - x1; height = y2 - y1; \
	    if (pin == "vout_data[0]") { shape = "( 0 0 ) ( " height " " width " )"; turn = "W" } \
	    else { shape = "( " (-width) " " (-height) " ) ( 0 0 )"; turn = "FS" } \
	    print "        + LAYER " layer " " shape; \
	    print "        + " $$2 " ( " ($$4 + x2) " " ($$5 + y1) " ) " turn " ;"; next } \
	  { print } \
	  /^END PINS/ { print "END DESIGN"; exit }' $(PIN_FAULT_BASE) > $(PIN_FAULT)/moved.def
	@awk '/^PINS / { inside = 1; print "PINS " $$2 - 1 " ;"; next } \
	  inside && /^    - / { pin = $$2 } \
	  pin == "vout_strobe" && !/^END PINS/ { next } \
	  { print } \
	  /^END PINS/ { print "END DESIGN"; exit }' $(PIN_FAULT_BASE) > $(PIN_FAULT)/removed.def
	@awk '/^PINS / { inside = 1 } \
	  inside && /^    - vin_data\[5\] / { exit } \
	  { print }' $(PIN_FAULT_BASE) > $(PIN_FAULT)/cut.def

	@status=0; \
	for copy in 'moved:1:clk,vin_data[5]' removed:1:vout_strobe cut:2:; do \
	  name=$${copy%%:*}; expected=$${copy#*:}; code=$${expected%%:*}; pins=$${expected#*:}; \
	  $(PYTHON) flow/check_pins.py $(PIN_FAULT)/$$name.def $(PIN_REFERENCE) gcr > $(PIN_FAULT)/$$name.txt; \
	  actual=$$?; cat $(PIN_FAULT)/$$name.txt; \
	  missed=$$(sed -n 's|^MISS  pins/\([^ ]*\) .*|\1|p' $(PIN_FAULT)/$$name.txt | sort | paste -sd, -); \
	  if [ $$actual -eq $$code ] && [ "$$missed" = "$$pins" ]; then \
	    echo "PASS pin check: the $$name copy gave exit $$actual on '$$missed'"; \
	  else \
	    echo "FAIL pin check: the $$name copy gave exit $$actual on '$$missed', expected $$code on '$$pins'"; status=1; \
	  fi; \
	done; exit $$status
