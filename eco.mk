# ECO LEVELS
# An ECO is built as a level of its own, psu_drain_irq, from the released top.
# Its RTL and testbench are copies of rtl/ and tb/ with the patches in
# eco/drain_irq applied, so rtl/ and tb/ keep their 1.0 content and the 1.0
# databases rebuild unchanged.
ECO_NAME = psu_drain_irq
ECO_PATCHES = eco/drain_irq
ECO_DIR = $(BUILD)/$(ECO_NAME)
ECO_SRC = $(ECO_DIR)/src

.PHONY: eco-source

eco-source: $(ECO_SRC)/design.json

$(ECO_DIR)/source.md5: FORCE
	@$(call stamp,$@,$(wildcard rtl/*.sv) tb/psu_tb.sv design.json $(wildcard $(ECO_PATCHES)/*.patch) \
		scripts/eco_source.py)

$(ECO_SRC)/design.json: $(ECO_DIR)/source.md5
	python3 scripts/eco_source.py --patches $(ECO_PATCHES) --out $(ECO_SRC)
