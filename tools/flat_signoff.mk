# FLAT HOLD ON SIGN-OFF'S PARASITICS
# The top is timed flat at FF in both modes, its own netlist with its sign-off
# SPEF and each tile instance with the tile's, and every hold endpoint is
# compared with the top's sign-off run. LEVEL names that run and the top's
# build folder (psu). Sign-off writes one extraction, under the name of each
# corner.
#
# These sessions run in OpenSTA, the timer that sign-off itself runs, and not
# in laypnr. On the release layout, with the tiles read as their timing views
# as in sign-off, laypnr read less hold slack than sign-off on many endpoints
# (scan_out[4] 72.0 ps against 99.1, seed_data[4] 43.8 against 55.7,
# s4_group_sum[262] 59.8 against 71.4), while OpenSTA gave sign-off's figures
# to 0.01 ps. laypnr times an output's hold from the late arrival at the
# budget's reference pin, less the shared clock path, where OpenSTA takes the
# early arrival, and it takes a faster arc through some multi-input cells
# (AO332x2 15.2 ps against 26.2).
.PHONY: flat-signoff check-flat-signoff-bad

LEVEL = psu
FLAT_DESIGN = psu
FLAT_TIMER = sta
FLAT_MODES = func shift
FLAT_SIGNOFF_RUNS = $(BUILD)/signoff
FLAT_SIGNOFF_OUT = $(BUILD)/$(LEVEL)/reports
FLAT_SESSION_LIMIT = 30m

# Old reports are removed first, so that a session that stops leaves nothing
# for the comparison to read.
flat-signoff:
	@mkdir -p $(FLAT_SIGNOFF_OUT) && rm -f $(FLAT_SIGNOFF_OUT)/flat_hold_*_ff.tsv
	@for mode in $(FLAT_MODES); do \
		log=$(FLAT_SIGNOFF_OUT)/flat_hold_$${mode}_ff.log; \
		DESIGN=$(FLAT_DESIGN) MODE=$$mode CORNER=FF SDC=constraints/psu.$$mode.sdc \
		NETLIST=$(BUILD)/$(LEVEL)/final.v TILE_NETLIST=$(BUILD)/psu_tile/final.v \
		SPEF=$(FLAT_SIGNOFF_RUNS)/$(LEVEL)/parasitics/FF.spef \
		TILE_SPEF=$(FLAT_SIGNOFF_RUNS)/psu_tile/parasitics/FF.spef \
		SIGNOFF_TABLE=$(FLAT_SIGNOFF_RUNS)/$(LEVEL)/timing/$$mode/FF/sta.tsv \
		REPORT=$(FLAT_SIGNOFF_OUT)/flat_hold_$${mode}_ff.tsv \
		timeout $(FLAT_SESSION_LIMIT) $(FLAT_TIMER) -no_splash -threads $(CHECK_THREADS) \
			-exit flow/psu/flat_signoff.tcl > $$log 2>&1 \
		|| { grep -v '^Warning' $$log | tail -n 5; echo "the $$mode session stopped, see $$log"; }; \
	done
	@$(PYTHON) scripts/flat_signoff.py --flat $(FLAT_SIGNOFF_OUT) --signoff $(FLAT_SIGNOFF_RUNS)/$(LEVEL) \
		--tile-signoff $(FLAT_SIGNOFF_RUNS)/psu_tile -o $(FLAT_SIGNOFF_OUT)/flat_signoff.rst

# The bad inputs are a flat report cut short, a sign-off table of the top
# and one of the tile in which one endpoint reads 5 ps better than in the
# good ones, and a tile table with a register endpoint that the flat report
# lacks. The cut report and the short tile table must fail. The better
# endpoints must be listed, and fail with --fail-worse.
FLAT_CASES = $(CASES)/flat_signoff

check-flat-signoff-bad:
	@$(call check_case,flat_signoff_good,PASS,$(PYTHON) scripts/flat_signoff.py --flat $(FLAT_CASES)/good \
		--signoff $(FLAT_CASES)/signoff)
	@$(call check_case,flat_signoff_cut,FAIL,$(PYTHON) scripts/flat_signoff.py --flat $(FLAT_CASES)/cut \
		--signoff $(FLAT_CASES)/signoff --modes func)
	@$(call check_case,flat_signoff_better,PASS,$(PYTHON) scripts/flat_signoff.py --flat $(FLAT_CASES)/good \
		--signoff $(FLAT_CASES)/signoff_better --modes func)
	@grep -q '^  func -5.0 u_input_buffer.capture_q\[518\]' $(CHECKS)/cases/flat_signoff_better.log \
		|| { cat $(CHECKS)/cases/flat_signoff_better.log; echo "flat_signoff_better: endpoint not listed"; exit 1; }
	@$(call check_case,flat_signoff_better_fail,FAIL,$(PYTHON) scripts/flat_signoff.py --flat $(FLAT_CASES)/good \
		--signoff $(FLAT_CASES)/signoff_better --modes func --fail-worse)
	@$(call check_case,flat_signoff_tile_good,PASS,$(PYTHON) scripts/flat_signoff.py --flat $(FLAT_CASES)/good \
		--signoff $(FLAT_CASES)/signoff --tile-signoff $(FLAT_CASES)/tile)
	@$(call check_case,flat_signoff_tile_short,FAIL,$(PYTHON) scripts/flat_signoff.py --flat $(FLAT_CASES)/good \
		--signoff $(FLAT_CASES)/signoff --tile-signoff $(FLAT_CASES)/tile_short)
	@$(call check_case,flat_signoff_tile_better,PASS,$(PYTHON) scripts/flat_signoff.py --flat $(FLAT_CASES)/good \
		--signoff $(FLAT_CASES)/signoff --tile-signoff $(FLAT_CASES)/tile_better --modes func)
	@grep -q '^  func -5.0 g_tile\[3\].u_tile/g_lane\[3\].u_lane.upper_q\[2\]\[1\]' $(CHECKS)/cases/flat_signoff_tile_better.log \
		|| { cat $(CHECKS)/cases/flat_signoff_tile_better.log; echo "flat_signoff_tile_better: endpoint not listed"; exit 1; }
	@$(call check_case,flat_signoff_tile_better_fail,FAIL,$(PYTHON) scripts/flat_signoff.py --flat $(FLAT_CASES)/good \
		--signoff $(FLAT_CASES)/signoff --tile-signoff $(FLAT_CASES)/tile_better --modes func --fail-worse)
