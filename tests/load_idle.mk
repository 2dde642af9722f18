# LOAD IDLE CHECK
# The bench tests/load_idle_tb.sv offers back-to-back load beats while it
# reads STATUS without a pause, and checks IDLE during the load, the DRAIN
# interrupt after it and LOAD_BEATS. Each build runs four times side by
# side, at four pclk phase offsets, and each run has 13 cases (the power-up
# and 12 loads). Several offsets are needed because the snapshot round can
# keep one phase against the five-cycle beat pattern for a whole load, and
# an IDLE that returns to 1 between beats then goes unseen at that offset.
# A run counts when it ends with its summary line and every case passed. It
# is built as bench.mk builds the bench, and this file must be included
# after bench.mk.
LOAD_IDLE = $(BUILD)/checks/load_idle
LOAD_IDLE_BENCH = tests/load_idle_tb.sv
LOAD_IDLE_OFFSETS = 1.3 3.7 6.05 8.15
LOAD_IDLE_CASES = 13
LOAD_IDLE_SEED = 1
LOAD_IDLE_TIMEOUT = 120
LOAD_IDLE_LANES_FROM = localparam int LANES = 4;
LOAD_IDLE_LANES_TO = localparam int LANES = 2;

# $(1) folder that stands for rtl/, $(2) build folder
load_idle_rtl_files = python3 -c 'import json, sys; design = json.load(open("design.json")); \
		print("\n".join(["--top-module", "load_idle_tb", "+define+LOAD_IDLE_CORE"] \
		+ [sys.argv[1] + name[3:] if name.startswith("rtl/") else name for name in design["files"]] \
		+ sys.argv[2:]))' \
		$(1) $(BENCH_MODELS) tb/cells/ICGx1_ASAP7_75t_R.sv $(LOAD_IDLE_BENCH) > $(2)/files.f

# $(1) build folder, $(2) check name
load_idle_build = ( $(call bench_build,$(1)/files.f,$(1)) ) > /dev/null \
	|| { tail -n 20 $(1)/build.log; echo "CHECK $(2) FAIL the build stopped"; exit 1; }

# $(1) build folder, $(2) LANES
load_idle_runs = for offset in $(LOAD_IDLE_OFFSETS); do \
		timeout $(LOAD_IDLE_TIMEOUT) $(1)/bench +lanes=$(2) +pclk_offset_ns=$$offset +verilator+rand+reset+2 \
			+verilator+seed+$(LOAD_IDLE_SEED) < /dev/null > $(1)/offset_$$offset.log 2>&1 & \
	done; wait

# $(1) check name, $(2) build folders as folder:LANES
load_idle_verdict = passed=0; runs=0; status=0; \
	for entry in $(2); do \
		folder=$${entry%%:*}; lanes=$${entry\#*:}; \
		for offset in $(LOAD_IDLE_OFFSETS); do \
			log=$$folder/offset_$$offset.log; runs=$$((runs + 1)); \
			first=$$(grep -m 1 '^CASE [a-z0-9_]* FAIL' $$log | cut -d ' ' -f 2,4-); \
			if [ -z "$$first" ] && grep -q '^LOAD IDLE RUN $(LOAD_IDLE_CASES) of $(LOAD_IDLE_CASES) cases passed' $$log; then \
				passed=$$((passed + 1)); \
			else \
				status=1; echo "LANES $$lanes, pclk offset $$offset ns: $${first:-no summary line} ($$log)"; \
			fi; \
		done; \
	done; \
	if [ $$status -eq 0 ]; then \
		echo "CHECK $(1) PASS $$passed of $$runs runs, $(LOAD_IDLE_CASES) cases each, LANES $(foreach entry,$(2),$(lastword $(subst :, ,$(entry)))), pclk offsets $(LOAD_IDLE_OFFSETS) ns"; \
	else \
		echo "CHECK $(1) FAIL $$passed of $$runs runs passed"; exit 1; \
	fi

.PHONY: load-idle load-idle-gates load-idle-bad

# The LANES = 2 build uses a copy of rtl/ with the one line changed.
load-idle:
	@rm -rf $(LOAD_IDLE)/lanes4 $(LOAD_IDLE)/lanes2 && mkdir -p $(LOAD_IDLE)/lanes4 $(LOAD_IDLE)/lanes2
	@cp -r rtl $(LOAD_IDLE)/lanes2/rtl
	@sed -i 's/$(LOAD_IDLE_LANES_FROM)/$(LOAD_IDLE_LANES_TO)/' $(LOAD_IDLE)/lanes2/rtl/psu_pkg.sv
	@changed=$$(diff rtl/psu_pkg.sv $(LOAD_IDLE)/lanes2/rtl/psu_pkg.sv | grep -c '^>'); \
	if [ $$changed -ne 1 ] || ! grep -q '$(LOAD_IDLE_LANES_TO)' $(LOAD_IDLE)/lanes2/rtl/psu_pkg.sv; then \
		echo "CHECK load_idle FAIL the LANES = 2 copy changed $$changed lines of psu_pkg.sv, 1 expected"; exit 1; \
	fi
	@$(call load_idle_rtl_files,rtl,$(LOAD_IDLE)/lanes4)
	@$(call load_idle_rtl_files,$(LOAD_IDLE)/lanes2/rtl,$(LOAD_IDLE)/lanes2)
	@$(call load_idle_build,$(LOAD_IDLE)/lanes4,load_idle)
	@$(call load_idle_build,$(LOAD_IDLE)/lanes2,load_idle)
	@$(call load_idle_runs,$(LOAD_IDLE)/lanes4,4)
	@$(call load_idle_runs,$(LOAD_IDLE)/lanes2,2)
	@$(call load_idle_verdict,load_idle,$(LOAD_IDLE)/lanes4:4 $(LOAD_IDLE)/lanes2:2)

# LOAD IDLE CHECK ON THE NETLIST
# The top's routed netlist with the RTL tile, built as reset-check-gates
# builds its netlists. The netlist comes first, so that Verilator keeps its
# psu and drops the RTL's (MODDUP).
LOAD_IDLE_GATES = $(LOAD_IDLE)/gates

load-idle-gates: $(STRAY_GATE_CELLS)
	@rm -rf $(LOAD_IDLE_GATES) && mkdir -p $(LOAD_IDLE_GATES)/cell
	@test -f $(BUILD)/psu/final.v || { echo "CHECK load_idle_gates FAIL no $(BUILD)/psu/final.v"; exit 1; }
	@sed -E 's/_ASAP7_75t_(SL|L)\b/_ASAP7_75t_R/g' $(BUILD)/psu/final.v > $(LOAD_IDLE_GATES)/psu_final.v
	@printf '%s\n' --top-module reset_cell_tb $(STRAY_GATE_CELLS) tests/reset_cell_tb.sv > $(LOAD_IDLE_GATES)/cell/files.f
	@$(call load_idle_build,$(LOAD_IDLE_GATES)/cell,load_idle_gates)
	@$(LOAD_IDLE_GATES)/cell/bench +verilator+rand+reset+2 < /dev/null > $(LOAD_IDLE_GATES)/cell/cell.log 2>&1; \
	grep -q '^CELL DFFASRHQNx1 PASS' $(LOAD_IDLE_GATES)/cell/cell.log \
		|| { grep '^CELL' $(LOAD_IDLE_GATES)/cell/cell.log; echo "CHECK load_idle_gates FAIL the model of DFFASRHQNx1 is wrong"; exit 1; }
	@python3 -c 'import json, sys; design = json.load(open("design.json")); \
		print("\n".join(["--top-module", "load_idle_tb", "-Wno-MODDUP", sys.argv[1], sys.argv[2]] \
		+ design["files"] + sys.argv[3:]))' \
		$(LOAD_IDLE_GATES)/psu_final.v $(STRAY_GATE_CELLS) $(BENCH_MODELS) tb/cells/ICGx1_ASAP7_75t_R.sv \
		$(LOAD_IDLE_BENCH) > $(LOAD_IDLE_GATES)/files.f
	@$(call load_idle_build,$(LOAD_IDLE_GATES),load_idle_gates)
	@$(call load_idle_runs,$(LOAD_IDLE_GATES),4)
	@$(call load_idle_verdict,load_idle_gates,$(LOAD_IDLE_GATES):4)

# BAD COPIES
# load_idle_3_0 has release 3.0's idle term, which returns IDLE to 1 between
# the beats of a load. load_idle_ram_we leaves the reader's SRAM write
# register out of the idle term, so the term is 1 in the cycle that writes a
# beat's last word, a gap that the snapshot samples only at some phases (a
# mutant that sign-off's draw on the twelve bench runs leaves standing).
# Each copy must fail on a case line that names IDLE or DRAIN, in runs that
# ended.
LOAD_IDLE_BAD = $(LOAD_IDLE)/bad
LOAD_IDLE_BAD_CASES = load_idle_3_0 load_idle_ram_we

load-idle-bad:
	@rm -rf $(LOAD_IDLE_BAD) && mkdir -p $(LOAD_IDLE_BAD)
	@for name in $(LOAD_IDLE_BAD_CASES); do \
		folder=$(LOAD_IDLE_BAD)/$$name; patch_file=tests/cases/checks/$$name.patch; mkdir -p $$folder; \
		test -s $$patch_file && cp -r rtl $$folder/rtl \
			&& patch -s -N -d $$folder -p1 < $$patch_file > $$folder/patch.log 2>&1 \
			|| { cat $$folder/patch.log 2>/dev/null; echo "CHECK $$name ERROR the patch $$patch_file does not apply"; exit 1; }; \
		$(call load_idle_rtl_files,$$folder/rtl,$$folder); \
		$(call load_idle_build,$$folder,$$name); \
		$(call load_idle_runs,$$folder,4); \
		ended=0; for offset in $(LOAD_IDLE_OFFSETS); do \
			grep -q '^LOAD IDLE RUN [0-9]* of $(LOAD_IDLE_CASES) cases passed' $$folder/offset_$$offset.log \
				&& ended=$$((ended + 1)); \
		done; \
		line=$$(cat $(foreach offset,$(LOAD_IDLE_OFFSETS),$$folder/offset_$(offset).log) \
			| grep -m 1 -E '^CASE [a-z0-9_]* FAIL .*(IDLE|DRAIN)'); \
		if [ $$ended -eq $(words $(LOAD_IDLE_OFFSETS)) ] && [ -n "$$line" ]; then \
			echo "CHECK $$name FAIL as expected: $$line"; \
		else \
			tail -n 20 $$folder/offset_*.log; \
			echo "CHECK $$name ERROR $$ended of $(words $(LOAD_IDLE_OFFSETS)) runs ended, no case failed on IDLE or DRAIN"; exit 1; \
		fi; \
	done
