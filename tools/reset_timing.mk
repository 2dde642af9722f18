# RESET PINS TO PORTS
# Sign-off does not time through the synchronizers' clear arcs, so the delay
# from each reset pin to the ports that it closes is timed here on the routed
# top, one corner a session. Old tables are removed first, so that a session
# that stops leaves nothing for the check to read. The target does not build
# the top, because a database copied into another BUILD would start the
# layout again.
.PHONY: reset-timing reset-timing-bad

RESET_TIMING_CORNERS = ss ff
RESET_TIMING_LIMIT = 10m
RESET_TIMING_REPORTS = $(BUILD)/psu/reports

reset-timing:
	@mkdir -p $(BUILD)/psu/logs $(RESET_TIMING_REPORTS) && rm -f $(RESET_TIMING_REPORTS)/reset_timing_*.txt
	@for corner in $(RESET_TIMING_CORNERS); do \
		log=$(BUILD)/psu/logs/reset_timing_$$corner.log; \
		BUILD_DIR=$(BUILD)/psu CORNER=$$corner THREADS=$(CHECK_THREADS) \
		timeout $(RESET_TIMING_LIMIT) $(LAYOUT_TOOL) -exit flow/psu/reset_timing.tcl > $$log 2>&1 \
		|| { tail -n 5 $$log; echo "the $$corner session stopped, see $$log"; }; \
	done
	@$(PYTHON) scripts/reset_timing.py $(foreach corner,$(RESET_TIMING_CORNERS),$(RESET_TIMING_REPORTS)/reset_timing_$(corner).txt)

# The bad table is a slow-corner one in which seed_valid takes 341 ps. The
# check must fail on that path alone.
reset-timing-bad:
	@$(call check_case,reset_timing_bad,FAIL,$(PYTHON) scripts/reset_timing.py $(CASES)/reset_timing_bad.txt)
	@test "$$(grep -c '^FAIL' $(CHECKS)/cases/reset_timing_bad.log)" -eq 1 \
		&& grep -q '^FAIL rst_n to seed_valid at ss takes 341.0 ps, over the bound of 326 ps' \
			$(CHECKS)/cases/reset_timing_bad.log \
		|| { echo "reset_timing_bad: not failed on seed_valid alone"; exit 1; }
