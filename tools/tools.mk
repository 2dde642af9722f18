# TOOLS
SYNTH_TOOL = gatesyn
LAYOUT_TOOL = laypnr
THREADS = 8

# SYNTHESIS
# $(1) is the level. The run record makes the exit code tell a refused input
# or a tool fault apart from a pass.
synth_recipe = mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports && \
	$(SYNTH_TOOL) --run-record $(BUILD)/$(1)/logs/synth.run.json \
		tools/synth.tcl $(1) $(BUILD)/$(1) $($(1)_SDC) $(THREADS) $($(1)_RTL) \
		> $(BUILD)/$(1)/logs/synth.log 2>&1 \
	|| { tail -n 20 $(BUILD)/$(1)/logs/synth.log; exit 1; }

# LAYOUT STAGES
# $(1) is the level and $(2) the stage, whose script is flow/LEVEL/STAGE.tcl.
layout_recipe = mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports && \
	BUILD_DIR=$(BUILD)/$(1) FLOW_SDC=$($(1)_FLOW_SDC) THREADS=$(THREADS) \
		$(LAYOUT_TOOL) -exit flow/$(1)/$(2).tcl \
		> $(BUILD)/$(1)/logs/$(2).log 2>&1 \
	|| { tail -n 20 $(BUILD)/$(1)/logs/$(2).log; exit 1; }

# TIMING AND ABSTRACT VIEWS
# $(1) is the level and $(2) its corners. Each corner is written in a session
# of its own, so that every view keeps its own corner's delays.
views_recipe = mkdir -p $(BUILD)/$(1)/logs && \
	$(foreach corner,$(2),BUILD_DIR=$(BUILD)/$(1) CORNER=$(corner) VIEW_SOURCE=final VIEW_SDC=$($(1)_VIEW_SDC) \
		THREADS=$(THREADS) $(LAYOUT_TOOL) -exit flow/$(1)/views.tcl \
		> $(BUILD)/$(1)/logs/views_$(corner).log 2>&1 \
	|| { tail -n 20 $(BUILD)/$(1)/logs/views_$(corner).log; exit 1; };) true
