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

# $(1) folder that stands for rtl/, $(2) build folder
stray_files = python3 -c 'import json, sys; design = json.load(open("design.json")); \
		print("\n".join(["--top-module", design["bench"]["top"]] \
		+ [sys.argv[1] + name[3:] if name.startswith("rtl/") else name for name in design["files"]] \
		+ sys.argv[2:3] + design["bench"]["files"] + sys.argv[3:]))' \
		$(1) $(BENCH_MODELS) $(STRAY_SOURCE) > $(2)/files.f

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
