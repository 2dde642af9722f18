# RESET CHECK
# The bench tests/reset_check_tb.sv drives pulses on rst_n and presetn and
# watches only the ports. It runs three times side by side (core_traffic,
# core_idle and apb), each from one seed, and each case prints a CASE line.
# The check passes when every run ends and all cases pass. It is built as
# bench.mk builds the bench.
RESET_CHECK = $(BUILD)/checks/reset
RESET_BENCH = tests/reset_check_tb.sv
RESET_BLOCKS = tests/cases/blocks_random.hex
RESET_RUNS = core_traffic core_idle apb
RESET_CASES = 55
RESET_SEED = 1
RESET_TIMEOUT = 300
RESET_NETLIST_DIR = $(BUILD)
RESET_BAD_PATCH = tests/cases/checks/reset_2_1.patch
RESET_BAD_COPY = $(RESET_CHECK)/bad/rtl
RESET_BAD_RTL = $(RESET_BAD_COPY)

# $(1) folder that stands for rtl/, $(2) build folder
reset_rtl_files = python3 -c 'import json, sys; design = json.load(open("design.json")); \
		print("\n".join(["--top-module", "reset_check_tb"] \
		+ [sys.argv[1] + name[3:] if name.startswith("rtl/") else name for name in design["files"]] \
		+ sys.argv[2:]))' \
		$(1) $(BENCH_MODELS) tb/cells/ICGx1_ASAP7_75t_R.sv $(RESET_BENCH) > $(2)/files.f

# $(1) build folder
reset_runs = for run in $(RESET_RUNS); do \
		timeout $(RESET_TIMEOUT) $(1)/bench +run=$$run +blocks=$(RESET_BLOCKS) +verilator+rand+reset+2 \
			+verilator+seed+$(RESET_SEED) < /dev/null > $(1)/$$run.log 2>&1 & \
	done; wait

# A run counts when its last line of results is its RESET RUN line; a run
# that timed out or stopped has none.
# $(1) build folder, $(2) check name
reset_verdict = logs="$(foreach run,$(RESET_RUNS),$(1)/$(run).log)"; \
	ended=0; for run in $(RESET_RUNS); do \
		grep -q "^RESET RUN $$run [0-9]* of [0-9]* cases passed" $(1)/$$run.log && ended=$$((ended + 1)); \
	done; \
	cases=$$(cat $$logs | grep -c '^CASE '); failed=$$(cat $$logs | grep -c '^CASE [a-z0-9_]* FAIL'); \
	first=$$(cat $$logs | grep -m 1 '^CASE [a-z0-9_]* FAIL' | cut -d ' ' -f 2,4-); \
	if [ $$ended -eq $(words $(RESET_RUNS)) ] && [ $$failed -eq 0 ] && [ $$cases -eq $(RESET_CASES) ]; then \
		echo "CHECK $(2) PASS $$cases cases in $(words $(RESET_RUNS)) runs, seed $(RESET_SEED)"; \
	elif [ $$ended -ne $(words $(RESET_RUNS)) ]; then \
		echo "CHECK $(2) FAIL $$ended of $(words $(RESET_RUNS)) runs ended, $$failed cases failed$${first:+, first $$first} (logs in $(1))"; \
		exit 1; \
	else \
		echo "CHECK $(2) FAIL $$failed of $$cases cases failed$${first:+, first $$first} (logs in $(1))"; \
		exit 1; \
	fi

# $(1) build folder, $(2) check name
reset_build = ( $(call bench_build,$(1)/files.f,$(1)) ) > /dev/null \
	|| { tail -n 20 $(1)/build.log; echo "CHECK $(2) FAIL the build stopped"; exit 1; }

.PHONY: reset-check reset-check-gates reset-check-bad reset-check-old

reset-check:
	@rm -rf $(RESET_CHECK)/rtl && mkdir -p $(RESET_CHECK)/rtl
	@$(call reset_rtl_files,rtl,$(RESET_CHECK)/rtl)
	@$(call reset_build,$(RESET_CHECK)/rtl,reset_rtl)
	@$(call reset_runs,$(RESET_CHECK)/rtl)
	@$(call reset_verdict,$(RESET_CHECK)/rtl,reset_rtl)

# The default bad copy is rtl/ with the patch applied, which undoes the
# reset change. RESET_BAD_RTL may name another folder that stands for rtl/.
reset-check-bad:
	@if [ "$(RESET_BAD_RTL)" = "$(RESET_BAD_COPY)" ]; then \
		test -f $(RESET_BAD_PATCH) || { echo "CHECK reset_bad FAIL no $(RESET_BAD_PATCH)"; exit 1; }; \
		rm -rf $(RESET_BAD_COPY) && mkdir -p $(RESET_BAD_COPY) && cp -r rtl/. $(RESET_BAD_COPY) && \
		patch -s -d $(dir $(RESET_BAD_COPY)) -p1 < $(RESET_BAD_PATCH) \
			|| { echo "CHECK reset_bad FAIL the patch does not apply"; exit 1; }; \
	fi
	@test -f $(RESET_BAD_RTL)/psu.sv || { echo "CHECK reset_bad FAIL no psu.sv in $(RESET_BAD_RTL)"; exit 1; }
	@rm -rf $(RESET_CHECK)/bad/build && mkdir -p $(RESET_CHECK)/bad/build
	@$(call reset_rtl_files,$(abspath $(RESET_BAD_RTL)),$(RESET_CHECK)/bad/build)
	@$(call reset_build,$(RESET_CHECK)/bad/build,reset_bad)
	@$(call reset_runs,$(RESET_CHECK)/bad/build)
	@$(call reset_verdict,$(RESET_CHECK)/bad/build,reset_bad)

# RESET CHECK ON THE NETLISTS
# The top's and the tile's final netlists together, with the cell models
# that bench.mk writes from the kit's Liberty, renamed to RVT as there. The
# reset flops of release 3.0 (DFFASRHQNx1, with asynchronous RESETN and
# SETN and only QN) get a unit test of their model before the run.
RESET_GATES = $(RESET_CHECK)/gates

reset-check-gates: $(STRAY_GATE_CELLS)
	@rm -rf $(RESET_GATES) && mkdir -p $(RESET_GATES)/cell
	@for level in psu psu_tile; do \
		test -f $(RESET_NETLIST_DIR)/$$level/final.v \
			|| { echo "CHECK reset_gates FAIL no $(RESET_NETLIST_DIR)/$$level/final.v"; exit 1; }; \
		sed -E 's/_ASAP7_75t_(SL|L)\b/_ASAP7_75t_R/g' $(RESET_NETLIST_DIR)/$$level/final.v \
			> $(RESET_GATES)/$${level}_final.v; \
	done
	@printf '%s\n' --top-module reset_cell_tb $(STRAY_GATE_CELLS) tests/reset_cell_tb.sv > $(RESET_GATES)/cell/files.f
	@$(call reset_build,$(RESET_GATES)/cell,reset_gates)
	@$(RESET_GATES)/cell/bench +verilator+rand+reset+2 < /dev/null > $(RESET_GATES)/cell/cell.log 2>&1; \
	grep -q '^CELL DFFASRHQNx1 PASS' $(RESET_GATES)/cell/cell.log \
		|| { grep '^CELL' $(RESET_GATES)/cell/cell.log; echo "CHECK reset_gates FAIL the model of DFFASRHQNx1 is wrong"; exit 1; }
	@printf '%s\n' --top-module reset_check_tb $(RESET_GATES)/psu_final.v $(RESET_GATES)/psu_tile_final.v \
		$(STRAY_GATE_CELLS) $(BENCH_MODELS) tb/cells/ICGx1_ASAP7_75t_R.sv $(RESET_BENCH) > $(RESET_GATES)/files.f
	@$(call reset_build,$(RESET_GATES),reset_gates)
	@$(call reset_runs,$(RESET_GATES))
	@$(call reset_verdict,$(RESET_GATES),reset_gates)

# RELEASE 2.1'S RESETS
# The check must fail on the copy with release 2.1's resets, on broken rules
# and not on a build or a run that stopped.
reset-check-old:
	@$(MAKE) --no-print-directory reset-check-bad > $(RESET_CHECK)/old.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -Eq '^CHECK reset_bad FAIL [0-9]+ of $(RESET_CASES) cases failed' $(RESET_CHECK)/old.log; then \
		echo "CHECK reset_old PASS release 2.1's resets fail: $$(grep -m 1 '^CHECK reset_bad' $(RESET_CHECK)/old.log | cut -d ' ' -f 4-)"; \
	else cat $(RESET_CHECK)/old.log; echo "CHECK reset_old FAIL release 2.1's resets were not caught"; exit 1; fi
