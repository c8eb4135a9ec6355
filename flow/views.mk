# layout and hand-off views

KIT := $(FLOW_HOME)/platforms/asap7
CELL_FLAVOURS := R L SL
VIEWS := $(BUILD)/views
VIEW_CORNERS := SS TT FF
ABSTRACT_VIEWS := $(addprefix $(VIEWS)/$(DESIGN), .lef .v _power.v .spef _func.sdc _shift.sdc)
TIMING_VIEWS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib $(VIEWS)/$(DESIGN)_$(corner)_min.lib)

GDS_INPUTS := flow/stream_gds.py flow/views.mk
VIEWS_INPUTS := $(FLOW_COMMON) flow/views.tcl constraints/xpb_slice_func.sdc constraints/xpb_slice_shift.sdc

.PHONY: gds views

gds: $(BUILD)/6_final.gds
views: $(BUILD)/6_final.gds $(ABSTRACT_VIEWS) $(TIMING_VIEWS)

$(STAMPS)/gds.sha: STAGE_INPUTS = $(GDS_INPUTS)
$(STAMPS)/views.sha: STAGE_INPUTS = $(VIEWS_INPUTS)

# The kit ships no layout for fakeram7_64x256, so its cell stays empty in the GDS and is checked as its LEF pins.
$(BUILD)/6_final.gds: $(STAMPS)/gds.sha $(BUILD)/6_final.odb $(PLATFORM)/asap7_tech_m7.lef
	@mkdir -p $(LOGS)
	$(PYTHON_EXE) flow/stream_gds.py $(BUILD)/6_final.def $@ --tech $(PLATFORM)/asap7_m7.lyt --top $(DESIGN) \
		--lef $(foreach flavour,$(CELL_FLAVOURS),$(KIT)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) $(KIT)/lef/fakeram7_64x256.lef \
		--gds $(foreach flavour,$(CELL_FLAVOURS),$(KIT)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds) \
		--black-box fakeram7_64x256 --absent M8 M9 V7 V8 2>&1 | tee $(LOGS)/6_gds.log

$(ABSTRACT_VIEWS) &: $(STAMPS)/views.sha $(BUILD)/6_final.odb
	@mkdir -p $(LOGS)
	VIEW=abstract $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/7_views_abstract.log

# One session for each corner, since a session with several corners gives the fast model the slow clock-to-output.
# It writes the corner's model and its model for min analysis.
define timing_view_rule
$(VIEWS)/$(DESIGN)_$(1).lib $(VIEWS)/$(DESIGN)_$(1)_min.lib &: $(VIEWS)/$(DESIGN).spef $(VIEWS)/$(DESIGN).v
	@mkdir -p $(LOGS)
	VIEW=$(1) $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/7_views_$(1).log
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call timing_view_rule,$(corner))))
