# TESTBENCH BUILDS
# The bench is built with Verilator the way sign-off builds it, with its
# functions split over four output groups and compiled at -O1.
BENCH_JOBS = 4
BENCH_MODELS = tb/models/fakeram_256x128.sv
BENCH_PERIOD_NS = $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# Verilator inlines the bench's tasks into its main process, one function of
# about 16 MB that lands alone in a root file. The compiler takes about half
# an hour to optimise it, so the root files that stand alone are compiled
# without optimisation, and without the precompiled header, which was built
# for -O1. The design's code stays at -O1.
# $(1) file of options and sources, $(2) build folder
bench_build = verilator --cc --exe --main --timing --timescale 1ns/1ps -Wno-fatal --x-initial unique --x-assign unique \
		--output-groups $(BENCH_JOBS) --output-split-cfuncs 1000 --prefix Vbench -o bench --Mdir $(2) -f $(1) \
		> $(2)/build.log 2>&1 && \
	printf 'Vbench___024root__%%.o: override OPT_FAST =\nVbench___024root__%%.o: override VK_PCH_I_FAST =\n' \
		> $(2)/plain.mk && \
	MAKEFLAGS= make -C $(2) -f Vbench.mk -f plain.mk -j $(BENCH_JOBS) OPT_FAST=-O1 OPT_GLOBAL=-O1 >> $(2)/build.log 2>&1 \
	|| { tail -n 20 $(2)/build.log; exit 1; }

# STRAY BEATS
# The stray run with the stray source compiled in, on the RTL and on copies
# of it with a patch from tests/cases/checks. Each copy must fail, and its
# first BENCH FAIL line must name STRAY or STRAY_BEATS.
STRAY_SOURCE = tb/psu_stray_source.sv
STRAY_BAD = $(BUILD)/checks/bench_bad
STRAY_BAD_CASES = stray_uncounted stray_irq_never

# The RTL, the SRAM model, the bench files and then any other bench file.
# $(1) folder that stands for rtl/, $(2) build folder, $(3) other bench files
bench_files = python3 -c 'import json, sys; design = json.load(open("design.json")); \
		print("\n".join(["--top-module", design["bench"]["top"]] \
		+ [sys.argv[1] + name[3:] if name.startswith("rtl/") else name for name in design["files"]] \
		+ sys.argv[2:3] + design["bench"]["files"] + sys.argv[3:]))' \
		$(1) $(BENCH_MODELS) $(3) > $(2)/files.f

# $(1) folder that stands for rtl/, $(2) build folder
stray_files = $(call bench_files,$(1),$(2),$(STRAY_SOURCE))

# $(1) build folder
stray_run = $(1)/bench +test=stray +stray_source +period_ns=$(BENCH_PERIOD_NS) < /dev/null > $(1)/stray.log 2>&1

.PHONY: bench-stray bench-stray-bad

bench-stray:
	@rm -rf $(STRAY_BAD)/clean && mkdir -p $(STRAY_BAD)/clean
	@$(call stray_files,rtl,$(STRAY_BAD)/clean)
	@$(call bench_build,$(STRAY_BAD)/clean/files.f,$(STRAY_BAD)/clean)
	@$(call stray_run,$(STRAY_BAD)/clean); status=$$?; \
	if [ $$status -eq 0 ] && ! grep -q '^BENCH FAIL' $(STRAY_BAD)/clean/stray.log \
		&& [ "$$(grep '^BENCH' $(STRAY_BAD)/clean/stray.log | tail -n 1)" = "BENCH PASS" ]; then \
		echo "CHECK bench_stray PASS $$(grep -m 1 'stray beats sent' $(STRAY_BAD)/clean/stray.log)"; \
	else tail -n 20 $(STRAY_BAD)/clean/stray.log; echo "CHECK bench_stray FAIL exit $$status"; exit 1; fi

bench-stray-bad:
	@for name in $(STRAY_BAD_CASES); do \
		folder=$(STRAY_BAD)/$$name; \
		rm -rf $$folder && mkdir -p $$folder && cp -r rtl $$folder/rtl && \
		patch -s -d $$folder -p1 < tests/cases/checks/$$name.patch \
			|| { echo "CHECK bench_stray_bad_$$name ERROR the patch does not apply"; exit 1; }; \
		$(call stray_files,$$folder/rtl,$$folder) && \
		$(call bench_build,$$folder/files.f,$$folder); \
		$(call stray_run,$$folder); status=$$?; \
		first=$$(grep -m 1 '^BENCH FAIL' $$folder/stray.log); \
		if [ $$status -eq 0 ] && echo "$$first" | grep -q 'STRAY'; then \
			echo "CHECK bench_stray_bad_$$name FAIL as expected: $$first"; \
		else tail -n 20 $$folder/stray.log; \
			echo "CHECK bench_stray_bad_$$name ERROR exit $$status, first failure: $${first:-none}"; exit 1; fi; \
	done

# STRAY BEATS ON THE NETLISTS
# The stray run on each netlist that sign-off simulates the bench on: the
# synthesized and routed netlists of the tile (in the RTL top) and of the top
# (with the RTL tile). The netlist comes first and the RTL after it, so that
# Verilator keeps the netlist's modules and drops the RTL's of the same name
# (MODDUP). Each netlist runs from the four starts that sign-off's gate
# simulation uses: every register at 1, and random values from three seeds.
#
# The cells are functional models that Yosys writes from the kit's RVT
# Liberty functions, since the kit's own Verilog models ran the tile's
# netlist at 80 ns a second in Verilator. Liberty gives no function for the
# clock gates, so the bench's model in tb/cells stands for ICGx1, the only
# one the netlists use. Each netlist is renamed to RVT as for the own checks.
STRAY_GATES = $(BUILD)/checks/bench_gates
STRAY_GATE_NETLISTS = psu_tile/synth psu_tile/final psu/synth psu/final
STRAY_GATE_STARTS = ones:+verilator+rand+reset+1 seed1:+verilator+rand+reset+2:+verilator+seed+1 \
	seed2:+verilator+rand+reset+2:+verilator+seed+2 seed3:+verilator+rand+reset+2:+verilator+seed+3
STRAY_GATE_JOBS = 3
STRAY_GATE_LIBERTY = $(sort $(wildcard $(foreach group,AO INVBUF OA SIMPLE SEQ,\
	$(KIT)/lib/NLDM/asap7sc7p5t_$(group)_RVT_TT_nldm_2*.lib*)))
STRAY_GATE_CELLS = $(STRAY_GATES)/cells.v

# $(1) netlist as level/stage
stray_gate_name = bench_stray_gate_$(subst /,_,$(1))
stray_gate_dir = $(STRAY_GATES)/$(subst /,_,$(1))

# $(1) netlist as level/stage, $(2) build folder
stray_gate_files = python3 -c 'import json, sys; design = json.load(open("design.json")); \
		print("\n".join(["--top-module", design["bench"]["top"], "-Wno-MODDUP", sys.argv[1]] \
		+ design["files"] + sys.argv[2:] + design["bench"]["files"]))' \
		$(2)/netlist_sim.v $(STRAY_GATE_CELLS) $(BENCH_MODELS) $(STRAY_SOURCE) > $(2)/files.f

.PHONY: bench-stray-gates $(addprefix bench-stray-gate-,$(subst /,_,$(STRAY_GATE_NETLISTS)))

# The cell models are remade on every call, so that they follow the kit.
$(STRAY_GATE_CELLS): FORCE
	@mkdir -p $(STRAY_GATES)
	@test -n "$(STRAY_GATE_LIBERTY)" || { echo "CHECK bench_stray_gates FAIL no RVT Liberty in $(KIT)"; exit 1; }
	@yosys -q -p 'read_liberty -ignore_miss_func -ignore_miss_dir $(STRAY_GATE_LIBERTY); write_verilog -noattr $@' \
		> $(STRAY_GATES)/cells.log 2>&1 || { tail -n 20 $(STRAY_GATES)/cells.log; exit 1; }

bench-stray-gates: $(STRAY_GATE_CELLS)
	@$(MAKE) --no-print-directory -j $(STRAY_GATE_JOBS) $(addprefix bench-stray-gate-,$(subst /,_,$(STRAY_GATE_NETLISTS))) \
		> $(STRAY_GATES)/all.log 2>&1; status=$$?; grep '^CHECK' $(STRAY_GATES)/all.log; \
	count=$$(grep -c '^CHECK bench_stray_gate_.* PASS' $(STRAY_GATES)/all.log); \
	if [ $$status -eq 0 ] && [ $$count -eq $(words $(STRAY_GATE_NETLISTS)) ]; then \
		echo "CHECK bench_stray_gates PASS $$count of $(words $(STRAY_GATE_NETLISTS)) netlists, each from $(words $(STRAY_GATE_STARTS)) starts"; \
	else tail -n 20 $(STRAY_GATES)/all.log; \
		echo "CHECK bench_stray_gates FAIL $$count of $(words $(STRAY_GATE_NETLISTS)) netlists passed"; exit 1; fi

# A start passes when the run exits normally, the source was bound, no check
# failed and the last BENCH line is BENCH PASS.
define stray_gate_rule
bench-stray-gate-$(subst /,_,$(1)): | $(STRAY_GATE_CELLS)
	@rm -rf $(call stray_gate_dir,$(1)) && mkdir -p $(call stray_gate_dir,$(1))
	@test -f $(BUILD)/$(1).v || { echo "CHECK $(call stray_gate_name,$(1)) FAIL no $(BUILD)/$(1).v"; exit 1; }
	@sed -E 's/_ASAP7_75t_(SL|L)\b/_ASAP7_75t_R/g' $(BUILD)/$(1).v > $(call stray_gate_dir,$(1))/netlist_sim.v
	@$$(call stray_gate_files,$(1),$(call stray_gate_dir,$(1)))
	@( $$(call bench_build,$(call stray_gate_dir,$(1))/files.f,$(call stray_gate_dir,$(1))) ) \
		|| { echo "CHECK $(call stray_gate_name,$(1)) FAIL the build stopped"; exit 1; }
	@folder=$(call stray_gate_dir,$(1)); passed=0; \
	for entry in $(STRAY_GATE_STARTS); do \
		start=$$$${entry%%:*}; options=$$$$(echo $$$${entry#*:} | tr : ' '); \
		$$$$folder/bench +test=stray +stray_source +period_ns=$(BENCH_PERIOD_NS) $$$$options < /dev/null > $$$$folder/stray.$$$$start.log 2>&1; \
		status=$$$$?; \
		if [ $$$$status -eq 0 ] && ! grep -q '^BENCH FAIL' $$$$folder/stray.$$$$start.log \
			&& [ "$$$$(grep -c '^stray source at ' $$$$folder/stray.$$$$start.log)" = 1 ] \
			&& [ "$$$$(grep '^BENCH' $$$$folder/stray.$$$$start.log | tail -n 1)" = "BENCH PASS" ]; then \
			passed=$$$$((passed + 1)); \
		else tail -n 20 $$$$folder/stray.$$$$start.log; \
			echo "CHECK $(call stray_gate_name,$(1)) FAIL start $$$$start, exit $$$$status"; exit 1; fi; \
	done; \
	echo "CHECK $(call stray_gate_name,$(1)) PASS $(BUILD)/$(1).v, $$$$passed starts: $$$$(grep -m 1 'stray beats sent' $$$$folder/stray.ones.log)"
endef
$(foreach netlist,$(STRAY_GATE_NETLISTS),$(eval $(call stray_gate_rule,$(netlist))))

# The bad input is the top's routed netlist with the D pin of the
# collector's stray_q register tied to 0, so that the netlist never counts a
# stray beat. The run must fail, and its first BENCH FAIL line must name STRAY
# or STRAY_BEATS; a pass would also show that the RTL, not the netlist, had
# been simulated.
STRAY_GATE_BAD = $(STRAY_GATES)/bad_stray_uncounted
STRAY_GATE_BAD_CELL = u_result_collector.stray_q$$

.PHONY: bench-stray-gates-bad

bench-stray-gates-bad: $(STRAY_GATE_CELLS)
	@rm -rf $(STRAY_GATE_BAD) && mkdir -p $(STRAY_GATE_BAD)
	@awk -v cell='$(STRAY_GATE_BAD_CELL)' 'index($$0, cell) { inside = 1 } \
		inside && /\.D\(/ { sub(/\.D\([^)]*\)/, ".D(1'"'"'b0)"); cut++ } \
		inside && /\);/ { inside = 0 } { print } END { if (cut != 1) exit 1 }' \
		$(BUILD)/psu/final.v > $(STRAY_GATE_BAD)/netlist_cut.v \
		|| { echo "CHECK bench_stray_gates_bad ERROR no single D pin of $(STRAY_GATE_BAD_CELL) in $(BUILD)/psu/final.v"; exit 1; }
	@sed -E 's/_ASAP7_75t_(SL|L)\b/_ASAP7_75t_R/g' $(STRAY_GATE_BAD)/netlist_cut.v > $(STRAY_GATE_BAD)/netlist_sim.v
	@$(call stray_gate_files,psu/final,$(STRAY_GATE_BAD))
	@$(call bench_build,$(STRAY_GATE_BAD)/files.f,$(STRAY_GATE_BAD))
	@$(call stray_run,$(STRAY_GATE_BAD)); status=$$?; \
	first=$$(grep -m 1 '^BENCH FAIL' $(STRAY_GATE_BAD)/stray.log); \
	if [ $$status -eq 0 ] && echo "$$first" | grep -q 'STRAY'; then \
		echo "CHECK bench_stray_gates_bad FAIL as expected: $$first"; \
	else tail -n 20 $(STRAY_GATE_BAD)/stray.log; \
		echo "CHECK bench_stray_gates_bad ERROR exit $$status, first failure: $${first:-none}"; exit 1; fi

# BOUNDS OF REVISION 0x03
# The cmd_done run on bad copies of the RTL: one whose status snapshot
# arrives a round late, which the check of the STATUS read five cycles after
# CMD_DONE must catch, one whose command acknowledge reaches the register
# file two cycles late, so that a command completed in the cycle before an
# APB reset sets CMD_DONE after it, which the read in the first cycle after a
# reset of three edges must catch, and the register file of revision 0x02,
# which has no CMD_DONE. Each must fail with a line that names its check. The
# good input is the RTL itself, whose cmd_done run is one of sign-off's bench
# runs.
BOUND_BAD = $(BUILD)/checks/bench_bounds
BOUND_BAD_CASES = cmd_done_snapshot_late:without.the.command.s.effect \
	cmd_done_late_set:CMD_DONE.in.the.first.cycle.after.an.APB.reset cmd_done_absent:CMD_DONE

.PHONY: bench-bounds-bad

bench-bounds-bad:
	@for entry in $(BOUND_BAD_CASES); do \
		name=$${entry%%:*}; phrase=$${entry#*:}; folder=$(BOUND_BAD)/$$name; \
		rm -rf $$folder && mkdir -p $$folder && cp -r rtl $$folder/rtl && \
		patch -s -d $$folder -p1 < tests/cases/checks/$$name.patch \
			|| { echo "CHECK bench_bounds_$$name ERROR the patch does not apply"; exit 1; }; \
		$(call bench_files,$$folder/rtl,$$folder,) && \
		$(call bench_build,$$folder/files.f,$$folder) || exit 1; \
		$$folder/bench +test=cmd_done +period_ns=$(BENCH_PERIOD_NS) < /dev/null > $$folder/cmd_done.log 2>&1; \
		status=$$?; line=$$(grep -m 1 "^BENCH FAIL.*$$phrase" $$folder/cmd_done.log); \
		if [ $$status -eq 0 ] && [ -n "$$line" ]; then \
			echo "CHECK bench_bounds_$$name FAIL as expected: $$line"; \
		else tail -n 20 $$folder/cmd_done.log; \
			echo "CHECK bench_bounds_$$name ERROR exit $$status, no failure of its check"; exit 1; fi; \
	done
