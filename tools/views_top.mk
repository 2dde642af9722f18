# TOP TIMING AND ABSTRACT VIEWS
# The chip integration places and times the whole block from these. They are
# written as the tile's are, one corner a session, with the tile's view of the
# same corner.
psu_VIEW_SDC = constraints/psu.shift.sdc
psu_VIEW_MODE = shift
psu_VIEWS = $(addprefix $(BUILD)/psu/views/psu,.lef _ss.lib _ff.lib _tt.lib)

.PHONY: views-top check-views-top check-views-top-bad

views-top: $(psu_VIEWS)

$(BUILD)/psu/views/views.md5: FORCE | $(BUILD)/psu/final.odb $(psu_tile_VIEWS)
	@$(call stamp,$@,$(BUILD)/psu/final.odb $(BUILD)/psu/final.spef flow/psu/views.tcl $(psu_VIEW_SDC) \
		$(addprefix $(TILE_VIEWS)/psu_tile,_ss.lib _ff.lib _tt.lib) $(flow_common) tools/views_top.mk)

$(psu_VIEWS) &: $(BUILD)/psu/views/views.md5
	$(call views_recipe,psu,SS FF TT)

# VIEW CHECK
# Each view against the top's sign-off timing in the mode that the views are
# written from, at the view's own corner.
SIGNOFF_TOP = $(BUILD)/signoff/psu
VIEW_CHECK_LIBERTY = $(FLOW_HOME)/platforms/asap7/lib/NLDM

check-views-top:
	@$(PYTHON) scripts/check_views.py --views $(BUILD)/psu/views --timing $(SIGNOFF_TOP)/timing \
		--liberty $(VIEW_CHECK_LIBERTY) --mode $(psu_VIEW_MODE) --corners SS TT FF

# The bad input is the slow view copied under the fast name, the fault of a
# session with several corners loaded. The check must fail on its FF corner.
check-views-top-bad:
	@rm -rf $(CHECKS)/views_bad && mkdir -p $(CHECKS)/views_bad
	@cp $(BUILD)/psu/views/psu_ss.lib $(CHECKS)/views_bad/psu_ss.lib
	@sed 's/^library (psu_ss)/library (psu_ff)/' $(BUILD)/psu/views/psu_ss.lib > $(CHECKS)/views_bad/psu_ff.lib
	@$(PYTHON) scripts/check_views.py --views $(CHECKS)/views_bad --timing $(SIGNOFF_TOP)/timing \
		--liberty $(VIEW_CHECK_LIBERTY) --mode $(psu_VIEW_MODE) --corners SS FF
