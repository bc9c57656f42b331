# PARASITICS AND DELAYS PER CORNER
# One session for each corner, with only that corner's Liberty loaded. The
# own checks read these too.
VIEW_CORNERS = SS TT FF
VIEW_DIR = $(FLOW_DIR)/views
HANDOFF_DIR = $(FLOW_DIR)/handoff
VIEW_SETTINGS = --setting FLOW_DIR=$(FLOW_DIR) --setting DESIGN_JSON=$(DESIGN_JSON)

.PHONY: parasitics handoff handoff-gds handoff-netlist handoff-lef handoff-spef handoff-sdc port-latency \
	$(addprefix parasitics-,$(VIEW_CORNERS)) $(addprefix handoff-lib-,$(VIEW_CORNERS)) \
	$(addprefix port-latency-,$(VIEW_CORNERS))

parasitics: $(addprefix parasitics-,$(VIEW_CORNERS))

$(addprefix parasitics-,$(VIEW_CORNERS)): parasitics-%: final
	$(STAGE) parasitics_$* --inputs flow/views_parasitics.tcl flow/setup.tcl $(SDC_FILES) $(FLOW_DIR)/final.odb \
		--outputs $(VIEW_DIR)/final_$*.spef $(VIEW_DIR)/final_$*.sdf \
		$(VIEW_SETTINGS) --setting FLOW_CORNER=$* \
		-- $(RUN_OPENROAD) flow/views_parasitics.tcl

# HAND-OFF VIEWS
handoff: handoff-gds handoff-netlist handoff-lef handoff-spef handoff-sdc $(addprefix handoff-lib-,$(VIEW_CORNERS))

handoff-gds: final
	$(STAGE) handoff_gds --inputs $(FLOW_DIR)/final.gds \
		--outputs $(HANDOFF_DIR)/nilgiri_xc.gds \
		-- install -D -m 644 $(FLOW_DIR)/final.gds $(HANDOFF_DIR)/nilgiri_xc.gds

handoff-netlist: final
	$(STAGE) handoff_netlist --inputs $(FLOW_DIR)/final.v \
		--outputs $(HANDOFF_DIR)/nilgiri_xc.v \
		-- install -D -m 644 $(FLOW_DIR)/final.v $(HANDOFF_DIR)/nilgiri_xc.v

handoff-lef: final
	$(STAGE) handoff_lef --inputs flow/views_lef.tcl flow/setup.tcl $(FLOW_DIR)/final.odb \
		--outputs $(HANDOFF_DIR)/nilgiri_xc.lef \
		$(VIEW_SETTINGS) --setting FLOW_CORNER=$(FLOW_CORNER) \
		-- $(RUN_OPENROAD) flow/views_lef.tcl

handoff-spef: parasitics
	$(STAGE) handoff_spef --inputs $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/final_$(corner).spef) \
		--outputs $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/nilgiri_xc_$(corner).spef) \
		-- sh -c '$(foreach corner,$(VIEW_CORNERS),install -D -m 644 $(VIEW_DIR)/final_$(corner).spef $(HANDOFF_DIR)/nilgiri_xc_$(corner).spef &&) true'

# The timing model of each functional mode and corner is written in a
# session of its own, from that corner's parasitics.
LIBERTY_MODES = func_a func_b

$(addprefix handoff-lib-,$(VIEW_CORNERS)): handoff-lib-%: parasitics-%
	$(STAGE) handoff_lib_$* --inputs flow/views_liberty.tcl flow/setup.tcl $(SDC_FILES) \
		$(FLOW_DIR)/final.odb $(VIEW_DIR)/final_$*.spef \
		--outputs $(foreach mode,$(LIBERTY_MODES),$(HANDOFF_DIR)/nilgiri_xc_$(mode)_$*.lib) \
		$(VIEW_SETTINGS) --setting FLOW_CORNER=$* \
		-- sh -c 'for mode in $(LIBERTY_MODES); do FLOW_MODE=$$mode $(RUN_OPENROAD) flow/views_liberty.tcl || exit 1; done'

# Each mode's constraints are written flat as the timer read them after the
# tree, and the source files go beside them for their written reasons.
handoff-sdc: parasitics-$(FLOW_CORNER)
	$(STAGE) handoff_sdc --inputs flow/views_sdc.tcl flow/setup.tcl $(SDC_FILES) \
		$(FLOW_DIR)/final.odb $(VIEW_DIR)/final_$(FLOW_CORNER).spef \
		--outputs $(foreach mode,$(MODES),$(HANDOFF_DIR)/nilgiri_xc_$(mode).sdc) \
		$(addprefix $(HANDOFF_DIR)/,$(filter constraints/%,$(SDC_FILES))) \
		$(VIEW_SETTINGS) --setting FLOW_CORNER=$(FLOW_CORNER) \
		-- sh -c 'for mode in $(MODES); do FLOW_MODE=$$mode $(RUN_OPENROAD) flow/views_sdc.tcl || exit 1; done && \
			mkdir -p $(HANDOFF_DIR)/constraints && cp $(filter constraints/%,$(SDC_FILES)) $(HANDOFF_DIR)/constraints/'

# PORT REGISTER LATENCY
# The clock arrival at the port registers, which the integration notes publish
# with the release. Each mode is read in a session of its own, because the
# port delays of a second SDC cannot replace those of the first, and both
# modes go into the corner's table. RUN names the run that built the database.
LATENCY_MODES = func_a func_b

$(addprefix port-latency-,$(VIEW_CORNERS)): port-latency-%: parasitics-%
	$(STAGE) port_latency_$* --inputs flow/views_latency.tcl flow/setup.tcl $(SDC_FILES) \
		$(FLOW_DIR)/final.odb $(VIEW_DIR)/final_$*.spef \
		--outputs $(VIEW_DIR)/port_latency_$*.tsv \
		$(VIEW_SETTINGS) --setting FLOW_CORNER=$* \
		-- sh -c 'for mode in $(LATENCY_MODES); do FLOW_MODE=$$mode $(RUN_OPENROAD) flow/views_latency.tcl || exit 1; done'

port-latency: $(addprefix port-latency-,$(VIEW_CORNERS))
	$(if $(RUN),,$(error port-latency needs RUN, the run that built $(FLOW_DIR)/final.odb, such as RUN=R05))
	$(PYTHON) scripts/port_latency.py --run $(RUN) --views $(VIEW_DIR) --output doc/port_latency.rst
