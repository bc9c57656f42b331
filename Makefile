include flow/config.mk

export TMPDIR := /tmp
# OpenROAD draws its pictures without a display.
export QT_QPA_PLATFORM := offscreen
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

STAGE = $(PYTHON) scripts/stage.py --flow-dir $(FLOW_DIR)
# The thread count reaches OpenROAD through THREADS in the environment
# (flow/setup.tcl). It is left out of a stage's hash, so that a stage built
# at one count is not built again at another; pin it for a run that is to
# repeat exactly.
export THREADS
RUN_OPENROAD = $(OPENROAD) -no_init -no_splash -exit
MODES = func_a func_b shift
SDC_FILES = $(wildcard constraints/*.sdc constraints/*.tcl) /opt/signoff/sdc.tcl
COMMON_SETTINGS = --setting FLOW_DIR=$(FLOW_DIR) --setting FLOW_CORNER=$(FLOW_CORNER) \
	--setting DESIGN_JSON=$(DESIGN_JSON)

.PHONY: all synth scan floorplan pdn gpl place place-report cts grt grt-shift route eco eco-vt eco-skew eco-setup eco-hold eco-mux eco-clock-slew final signoff bench ci ci-flow synth-timing clean \
	checks check-scan check-reset check-switch check-mux-pulse check-clock check-slvt

all: place

# SYNTHESIS
synth:
	$(STAGE) synth --design $(DESIGN_JSON) \
		--inputs flow/synth.tcl flow/config.mk \
		--outputs $(FLOW_DIR)/1_synth.v $(FLOW_DIR)/1_synth.stat $(FLOW_DIR)/1_synth.wrappers \
		$(COMMON_SETTINGS) --setting N_GROUPS=$(N_GROUPS) --setting "SYNTH_VT=$(SYNTH_VT)" \
		--setting "SYNTH_DONT_USE=$(SYNTH_DONT_USE)" --setting SYNTH_DELAY_PS=$(SYNTH_DELAY_PS) \
		--setting "SCAN_KEEP_MODULES=$(SCAN_KEEP_MODULES)" \
		-- $(YOSYS) -c flow/synth.tcl

# SCAN SWAP
scan: synth
	$(STAGE) scan --inputs flow/scan.tcl flow/setup.tcl flow/config.mk \
		$(FLOW_DIR)/1_synth.v $(FLOW_DIR)/1_synth.wrappers \
		--outputs $(FLOW_DIR)/2_scan.odb $(FLOW_DIR)/2_scan.v $(FLOW_DIR)/2_scan.rpt \
		$(COMMON_SETTINGS) --setting "SCAN_SWAP=$(SCAN_SWAP)" \
		-- $(RUN_OPENROAD) flow/scan.tcl

synth-timing: scan
	$(STAGE) synth_timing --inputs scripts/synth_timing.tcl flow/setup.tcl $(SDC_FILES) $(FLOW_DIR)/2_scan.odb \
		--outputs $(foreach mode,$(MODES),$(FLOW_DIR)/2_scan_timing_$(mode).rpt) \
		$(COMMON_SETTINGS) \
		-- sh -c 'for mode in $(MODES); do MODE=$$mode $(RUN_OPENROAD) scripts/synth_timing.tcl || exit 1; done'

# FLOORPLAN, POWER GRID AND PLACEMENT
floorplan: scan
	$(STAGE) floorplan --inputs flow/floorplan.tcl flow/setup.tcl flow/config.mk \
		$(wildcard flow/floorplan_*.tcl flow/pins_*.tcl flow/macros_*.tcl) $(FLOW_DIR)/2_scan.odb \
		--outputs $(FLOW_DIR)/3_floorplan.odb \
		$(COMMON_SETTINGS) \
		-- $(RUN_OPENROAD) flow/floorplan.tcl

pdn: floorplan
	$(STAGE) pdn --inputs flow/pdn.tcl flow/setup.tcl flow/config.mk \
		$(wildcard flow/pdn_*.tcl) $(FLOW_DIR)/3_floorplan.odb \
		--outputs $(FLOW_DIR)/4_pdn.odb \
		$(COMMON_SETTINGS) \
		-- $(RUN_OPENROAD) flow/pdn.tcl

gpl: pdn
	$(STAGE) gpl --inputs flow/place.tcl flow/setup.tcl flow/config.mk flow/floorplan_settings.tcl \
		$(SDC_FILES) $(FLOW_DIR)/4_pdn.odb \
		--outputs $(FLOW_DIR)/5_1_gpl.odb \
		$(COMMON_SETTINGS) \
		-- $(RUN_OPENROAD) flow/place.tcl

place: gpl
	$(STAGE) place --inputs flow/place_repair.tcl flow/setup.tcl flow/config.mk flow/scan_stitch.tcl $(DESIGN_JSON) \
		$(filter-out flow/place_repair.tcl,$(wildcard flow/place_*.tcl)) $(SDC_FILES) $(FLOW_DIR)/5_1_gpl.odb \
		--outputs $(FLOW_DIR)/5_place.odb $(FLOW_DIR)/scan_chains_place.txt \
		$(COMMON_SETTINGS) --setting SCAN_CHAINS=$(SCAN_CHAINS) \
		-- $(RUN_OPENROAD) flow/place_repair.tcl

place-report: place
	$(STAGE) place_report --inputs flow/place_report.tcl flow/setup.tcl $(SDC_FILES) $(FLOW_DIR)/5_place.odb \
		--outputs $(foreach mode,$(MODES),$(FLOW_DIR)/reports/5_place_$(mode).rpt) \
		$(COMMON_SETTINGS) \
		-- sh -c 'for mode in $(MODES); do FLOW_MODE=$$mode $(RUN_OPENROAD) flow/place_report.tcl || exit 1; done'

# CLOCK TREE, ROUTING AND FINISHING
cts: place
	$(STAGE) cts --inputs flow/cts.tcl flow/setup.tcl flow/config.mk \
		$(wildcard flow/cts_*.tcl) flow/scan_reorder.tcl $(SDC_FILES) $(FLOW_DIR)/5_place.odb $(FLOW_DIR)/scan_chains_place.txt \
		--outputs $(FLOW_DIR)/6_cts.odb $(FLOW_DIR)/scan_chains.txt \
		$(COMMON_SETTINGS) \
		-- $(RUN_OPENROAD) flow/cts.tcl

grt: cts
	$(STAGE) grt --inputs flow/grt.tcl flow/setup.tcl flow/config.mk flow/cts_corners.tcl flow/cts_repair.tcl \
		$(SDC_FILES) $(FLOW_DIR)/6_cts.odb \
		--outputs $(FLOW_DIR)/7_1_grt.odb \
		$(COMMON_SETTINGS) \
		-- $(RUN_OPENROAD) flow/grt.tcl

# Hold in the shift mode, on the same global route, in a session of its own.
grt-shift: grt
	$(STAGE) grt_shift --inputs flow/grt_shift.tcl flow/setup.tcl flow/config.mk flow/cts_corners.tcl \
		flow/cts_repair.tcl $(SDC_FILES) $(FLOW_DIR)/7_1_grt.odb \
		--outputs $(FLOW_DIR)/7_2_grt.odb \
		$(COMMON_SETTINGS) \
		-- $(RUN_OPENROAD) flow/grt_shift.tcl

route: grt-shift
	$(STAGE) route --inputs flow/route.tcl flow/setup.tcl flow/config.mk $(FLOW_DIR)/7_2_grt.odb \
		--outputs $(FLOW_DIR)/7_route.odb \
		$(COMMON_SETTINGS) \
		-- $(RUN_OPENROAD) flow/route.tcl

# The ECO stage repairs what is left on extracted wires and routes only the
# nets it changed. ECO_CLOCK=1, the release's setting (R14), adds the clock
# ECO of flow/eco_clock.tcl; ECO_CLOCK=0 builds R11.
ECO_CLOCK ?= 1
eco: route
	$(STAGE) eco --inputs flow/eco.tcl flow/eco_common.tcl flow/eco_extract.tcl flow/eco_route.tcl flow/eco_clock.tcl flow/cts_balance.tcl \
		flow/setup.tcl flow/config.mk \
		flow/cts_corners.tcl flow/cts_repair.tcl $(SDC_FILES) $(FLOW_DIR)/7_route.odb \
		--outputs $(FLOW_DIR)/8_eco.odb $(FLOW_DIR)/reports/7_route.spef $(FLOW_DIR)/reports/8_eco.spef \
		$(COMMON_SETTINGS) --setting ECO_CLOCK=$(ECO_CLOCK) \
		-- sh -c '$(RUN_OPENROAD) flow/eco_extract.tcl && $(RUN_OPENROAD) flow/eco.tcl && $(RUN_OPENROAD) flow/eco_route.tcl'

# The Vt swap stage repairs setup on the ECO stage's extracted wires with
# faster threshold voltages only, which keep every footprint and wire. It
# runs with ECO_VT=1, which the clock ECO needs and the release sets (R14);
# ECO_VT=0 with ECO_CLOCK=0 builds R11.
ECO_VT ?= 1
eco-vt: eco
	$(STAGE) eco_vt --inputs flow/eco_vt.tcl flow/setup.tcl flow/config.mk \
		flow/cts_corners.tcl flow/cts_repair.tcl $(SDC_FILES) $(FLOW_DIR)/8_eco.odb $(FLOW_DIR)/reports/8_eco.spef \
		--outputs $(FLOW_DIR)/8_eco_vt.odb $(FLOW_DIR)/reports/8_eco_vt_swaps.txt \
		$(COMMON_SETTINGS) \
		-- $(RUN_OPENROAD) flow/eco_vt.tcl

# The skew ECO gives the latest outlying loads of a clock root a root of
# their own (flow/eco_skew.tcl) on the Vt swap stage's database, and routes
# the changed nets with the ECO stage's route loop in the folder eco_skew/.
# With no such loads it passes the database on unchanged.
# It runs with ECO_SKEW=1, the release's setting (R15); ECO_SKEW=0 builds R14.
ECO_SKEW ?= 1
SKEW_DIR = $(FLOW_DIR)/eco_skew
eco-skew: eco-vt
	$(STAGE) eco_skew --inputs flow/eco_skew.tcl flow/eco_common.tcl flow/eco_route.tcl flow/setup.tcl flow/config.mk \
		flow/cts_corners.tcl flow/cts_repair.tcl flow/cts_balance.tcl $(SDC_FILES) \
		$(FLOW_DIR)/8_eco_vt.odb $(FLOW_DIR)/reports/8_eco.spef \
		--outputs $(SKEW_DIR)/8_eco.odb $(SKEW_DIR)/reports/8_eco.spef \
		$(COMMON_SETTINGS) \
		-- sh -c '$(RUN_OPENROAD) flow/eco_skew.tcl && { test -f $(SKEW_DIR)/8_eco.odb || FLOW_DIR=$(SKEW_DIR) $(RUN_OPENROAD) flow/eco_route.tcl; }'

# The stage before the setup ECO: the ECO stage's database, the Vt swap
# stage's with ECO_VT=1, or the skew ECO's with ECO_SKEW=1.
ifeq ($(ECO_SKEW),1)
PRE_SETUP_STAGE = eco-skew
PRE_SETUP_SOURCE = $(SKEW_DIR)/8_eco.odb
PRE_SETUP_SPEF = $(SKEW_DIR)/reports/8_eco.spef
else ifeq ($(ECO_VT),1)
PRE_SETUP_STAGE = eco-vt
PRE_SETUP_SOURCE = $(FLOW_DIR)/8_eco_vt.odb
PRE_SETUP_SPEF = $(FLOW_DIR)/reports/8_eco.spef
else
PRE_SETUP_STAGE = eco
PRE_SETUP_SOURCE = $(FLOW_DIR)/8_eco.odb
PRE_SETUP_SPEF = $(FLOW_DIR)/reports/8_eco.spef
endif

# The setup ECO (flow/eco_setup.tcl) repairs setup in func_a at SS, with
# buffers as well as sizes, in a session that loads the slow corner alone
# and reads the wires before the SDC, as sign-off times it, and routes what
# it changed with the ECO stage's route loop in the folder eco_setup/. Where
# every setup endpoint has the margin, the database passes on unchanged.
# It lost setup once routed on both runs that used it: R18c (+5.57 ps on
# the estimate, -19.78 ps routed) and R19 (+3.41 ps on the estimate, -1.31
# ps routed, from +0.54 ps before it). ECO_SETUP=0, the default from R19 on,
# leaves it out; ECO_SETUP=1 runs it.
ECO_SETUP ?= 0
ECO_SETUP_MARGIN ?= 5
SETUP_DIR = $(FLOW_DIR)/eco_setup
eco-setup: $(PRE_SETUP_STAGE)
	$(STAGE) eco_setup --inputs flow/eco_setup.tcl flow/eco_common.tcl flow/eco_route.tcl flow/setup.tcl flow/config.mk \
		$(SDC_FILES) $(PRE_SETUP_SOURCE) $(PRE_SETUP_SPEF) \
		--outputs $(SETUP_DIR)/8_eco.odb $(SETUP_DIR)/reports/8_eco.spef \
		$(COMMON_SETTINGS) --setting ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
		--setting ECO_SETUP_SOURCE=$(PRE_SETUP_SOURCE) --setting ECO_SETUP_SPEF=$(PRE_SETUP_SPEF) \
		-- sh -c 'FLOW_CORNER=SS $(RUN_OPENROAD) flow/eco_setup.tcl && \
		{ test -f $(SETUP_DIR)/8_eco.odb || FLOW_DIR=$(SETUP_DIR) $(RUN_OPENROAD) flow/eco_route.tcl; }'

# The stage before the hold ECO: the setup ECO's database with ECO_SETUP=1,
# or the stage before that.
ifeq ($(ECO_SETUP),1)
PRE_HOLD_STAGE = eco-setup
PRE_HOLD_SOURCE = $(SETUP_DIR)/8_eco.odb
PRE_HOLD_SPEF = $(SETUP_DIR)/reports/8_eco.spef
else
PRE_HOLD_STAGE = $(PRE_SETUP_STAGE)
PRE_HOLD_SOURCE = $(PRE_SETUP_SOURCE)
PRE_HOLD_SPEF = $(PRE_SETUP_SPEF)
endif

# The hold ECO (flow/eco_hold.tcl) repairs hold in func_a in a session that
# loads the fast corner alone and reads the wires before the SDC, as
# sign-off times it, and routes what it changed with the ECO stage's route
# loop in the folder eco_hold/. Where every hold endpoint has the margin, the
# database passes on unchanged. The routed result is then reported at FF in
# each mode, at TT in func_a and at SS in func_a; the stage fails on a hold
# miss at FF or TT or a setup miss at SS. ECO_HOLD=1 is the setting from R17
# on; ECO_HOLD=0 builds R16.
ECO_HOLD ?= 1
ECO_HOLD_MARGIN ?= 5
HOLD_DIR = $(FLOW_DIR)/eco_hold
HOLD_REPORT = ECO_HOLD_REPORT=1 ECO_HOLD_MODE=$$mode FLOW_CORNER=$$corner $(RUN_OPENROAD) flow/eco_hold.tcl
eco-hold: $(PRE_HOLD_STAGE)
	$(STAGE) eco_hold --inputs flow/eco_hold.tcl flow/eco_common.tcl flow/eco_route.tcl flow/setup.tcl flow/config.mk \
		$(SDC_FILES) $(PRE_HOLD_SOURCE) $(PRE_HOLD_SPEF) \
		--outputs $(HOLD_DIR)/8_eco.odb $(HOLD_DIR)/reports/8_eco.spef \
		$(COMMON_SETTINGS) --setting ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
		--setting ECO_HOLD_SOURCE=$(PRE_HOLD_SOURCE) --setting ECO_HOLD_SPEF=$(PRE_HOLD_SPEF) \
		-- sh -c 'FLOW_CORNER=FF $(RUN_OPENROAD) flow/eco_hold.tcl && \
		{ test -f $(HOLD_DIR)/8_eco.odb || FLOW_DIR=$(HOLD_DIR) $(RUN_OPENROAD) flow/eco_route.tcl; } && \
		for run in func_a:FF func_b:FF shift:FF func_a:TT func_a:SS; do \
		mode=$${run%:*}; corner=$${run#*:}; $(HOLD_REPORT) || exit 1; done'

# The stage before the mux trim: the hold ECO's with ECO_HOLD=1, or the one
# before it (above).
ifeq ($(ECO_HOLD),1)
PRE_MUX_STAGE = eco-hold
PRE_MUX_SOURCE = $(HOLD_DIR)/8_eco.odb
PRE_MUX_SPEF = $(HOLD_DIR)/reports/8_eco.spef
else
PRE_MUX_STAGE = $(PRE_HOLD_STAGE)
PRE_MUX_SOURCE = $(PRE_HOLD_SOURCE)
PRE_MUX_SPEF = $(PRE_HOLD_SPEF)
endif

# The mux trim (flow/eco_mux.tcl) times PLL A's phases at the core clock
# mux's output at SS, TT and FF, each corner in a session of its own, for
# every set of sizes and threshold voltages of the cells on that path. Where
# both phases have 0.2 ps over 444 ps at every corner it passes the database
# on unchanged; otherwise it swaps in the set with the largest least margin
# and routes what moved with the ECO stage's route loop in the folder
# eco_mux/. The routed result's phases are then read at each corner, setup
# at SS and hold at FF in each mode and at TT in func_a; the stage fails on
# a phase under 444 ps or a miss. ECO_MUX=1 is the setting from R19b on;
# ECO_MUX=0 builds R19b.
ECO_MUX ?= 1
MUX_DIR = $(FLOW_DIR)/eco_mux
MUX_RUN = ECO_MUX_SOURCE=$(PRE_MUX_SOURCE) ECO_MUX_SPEF=$(PRE_MUX_SPEF) $(RUN_OPENROAD) flow/eco_mux.tcl
eco-mux: $(PRE_MUX_STAGE)
	$(STAGE) eco_mux --inputs flow/eco_mux.tcl flow/eco_common.tcl flow/eco_route.tcl flow/setup.tcl flow/config.mk \
		$(SDC_FILES) $(PRE_MUX_SOURCE) $(PRE_MUX_SPEF) \
		--outputs $(MUX_DIR)/8_eco.odb $(MUX_DIR)/reports/8_eco.spef \
		$(COMMON_SETTINGS) \
		-- sh -c 'pids=; for corner in SS TT FF; do THREADS=2 ECO_MUX_STEP=measure FLOW_CORNER=$$corner $(MUX_RUN) & pids="$$pids $$!"; done; \
		for pid in $$pids; do wait $$pid || exit 1; done; \
		ECO_MUX_STEP=apply $(MUX_RUN) && \
		{ test -f $(MUX_DIR)/8_eco.odb || FLOW_DIR=$(MUX_DIR) $(RUN_OPENROAD) flow/eco_route.tcl; } && \
		for corner in SS TT FF; do ECO_MUX_STEP=report FLOW_CORNER=$$corner $(MUX_RUN) || exit 1; done && \
		for run in func_a:SS func_b:SS shift:SS func_a:FF func_b:FF shift:FF func_a:TT; do \
		ECO_MUX_STEP=timing ECO_MUX_MODE=$${run%:*} FLOW_CORNER=$${run#*:} $(MUX_RUN) || exit 1; done'

# The stage before the clock slew ECO: the mux trim's with ECO_MUX=1, or the
# one before it (above).
ifeq ($(ECO_MUX),1)
PRE_SLEW_STAGE = eco-mux
PRE_SLEW_SOURCE = $(MUX_DIR)/8_eco.odb
PRE_SLEW_SPEF = $(MUX_DIR)/reports/8_eco.spef
else
PRE_SLEW_STAGE = $(PRE_MUX_STAGE)
PRE_SLEW_SOURCE = $(PRE_MUX_SOURCE)
PRE_SLEW_SPEF = $(PRE_MUX_SPEF)
endif

# The clock slew ECO (flow/eco_clock_slew.tcl) reads every register clock
# pin's slew at TT on the routed and extracted database, and where one is
# over ECO_CLOCK_SLEW_TARGET ps it gives the loads on that side of the clock
# net a buffer of their own, and routes what changed with the ECO stage's
# route loop in the folder eco_clock_slew/. The routed result is then read
# at TT in each mode for clock pin slew (60 ps at most) and hold, at SS for
# setup and at FF for hold; the stage fails on a miss. ECO_CLOCK_SLEW=1 is
# the setting from R19d on; ECO_CLOCK_SLEW=0 builds R19c.
ECO_CLOCK_SLEW ?= 1
ECO_CLOCK_SLEW_TARGET ?= 57
CLOCK_SLEW_DIR = $(FLOW_DIR)/eco_clock_slew
CLOCK_SLEW_RUN = ECO_CLOCK_SLEW_SOURCE=$(PRE_SLEW_SOURCE) ECO_CLOCK_SLEW_SPEF=$(PRE_SLEW_SPEF) $(RUN_OPENROAD) flow/eco_clock_slew.tcl
eco-clock-slew: $(PRE_SLEW_STAGE)
	$(STAGE) eco_clock_slew --inputs flow/eco_clock_slew.tcl flow/eco_common.tcl flow/eco_route.tcl flow/setup.tcl flow/config.mk \
		$(SDC_FILES) $(PRE_SLEW_SOURCE) $(PRE_SLEW_SPEF) \
		--outputs $(CLOCK_SLEW_DIR)/8_eco.odb $(CLOCK_SLEW_DIR)/reports/8_eco.spef \
		$(COMMON_SETTINGS) --setting ECO_CLOCK_SLEW_TARGET=$(ECO_CLOCK_SLEW_TARGET) \
		-- sh -c 'ECO_CLOCK_SLEW_STEP=apply ECO_CLOCK_SLEW_TARGET=$(ECO_CLOCK_SLEW_TARGET) FLOW_CORNER=TT $(CLOCK_SLEW_RUN) && \
		{ test -f $(CLOCK_SLEW_DIR)/8_eco.odb || FLOW_DIR=$(CLOCK_SLEW_DIR) $(RUN_OPENROAD) flow/eco_route.tcl; } && \
		for run in func_a:TT func_b:TT shift:TT func_a:SS func_b:SS shift:SS func_a:FF func_b:FF shift:FF; do \
		ECO_CLOCK_SLEW_STEP=check ECO_CLOCK_SLEW_MODE=$${run%:*} FLOW_CORNER=$${run#*:} $(CLOCK_SLEW_RUN) || exit 1; done'

# The final stage takes the clock slew ECO's database with ECO_CLOCK_SLEW=1,
# or the one before it (above); ECO=0 takes the routed database as it is.
ECO ?= 1
ifeq ($(ECO),0)
FINAL_STAGE = route
FINAL_SOURCE = $(FLOW_DIR)/7_route.odb
else ifeq ($(ECO_CLOCK_SLEW),1)
FINAL_STAGE = eco-clock-slew
FINAL_SOURCE = $(CLOCK_SLEW_DIR)/8_eco.odb
else
FINAL_STAGE = $(PRE_SLEW_STAGE)
FINAL_SOURCE = $(PRE_SLEW_SOURCE)
endif

final: $(FINAL_STAGE)
	FINAL_SOURCE=$(FINAL_SOURCE) $(STAGE) final --inputs flow/final.tcl flow/setup.tcl flow/config.mk \
		$(wildcard flow/final_*.tcl) $(SDC_FILES) $(FINAL_SOURCE) \
		--outputs $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.gds \
		$(COMMON_SETTINGS) --setting ECO=$(ECO) \
		-- $(RUN_OPENROAD) flow/final.tcl

include flow/handoff.mk

# OWN CHECKS
# What the sign-off command does not measure, judged on the final netlist and
# database. The checks with -place or -cts read an earlier database, for use
# before routing.
CHECK_WORK = $(FLOW_DIR)/checks
CHECK_LOGS = $(FLOW_DIR)/logs

.PHONY: checks-place check-scan-place check-switch-place check-clock-cts check-slvt-place check-reset-rtl \
	check-floorplan

check-scan: final
	mkdir -p $(CHECK_LOGS)
	$(PYTHON) scripts/sim_scan_shift.py --netlist $(FLOW_DIR)/final.v --chains $(FLOW_DIR)/scan_chains.txt \
		--work $(CHECK_WORK)/scan | tee $(CHECK_LOGS)/check_scan.log

check-reset: final
	mkdir -p $(CHECK_LOGS)
	$(PYTHON) scripts/sim_reset_x.py --netlist $(FLOW_DIR)/final.v --timeout 3600 \
		--work $(CHECK_WORK)/reset | tee $(CHECK_LOGS)/check_reset.log

# Each corner's SDF gives its own phases at the mux root.
check-switch: final parasitics
	mkdir -p $(CHECK_LOGS)
	{ status=0; for corner in $(VIEW_CORNERS); do \
		echo "corner $$corner"; \
		$(PYTHON) scripts/sim_clock_switch.py --netlist $(FLOW_DIR)/final.v --sdf $(VIEW_DIR)/final_$$corner.sdf \
			--work $(CHECK_WORK)/switch_$$corner || status=1; \
	done; exit $$status; } | tee $(CHECK_LOGS)/check_switch.log

check-clock: final parasitics
	mkdir -p $(CHECK_LOGS)
	$(PYTHON) scripts/check_clock_tree.py $(FLOW_DIR)/final.odb --corners SS,TT,FF \
		--spef '$(VIEW_DIR)/final_{corner}.spef' \
		--work $(CHECK_WORK)/clock | tee $(CHECK_LOGS)/check_clock.log

# The timer does not check pulse width at a clock gate's clock pin, so the
# mux's gates are judged from its arrivals against the kit's arcs.
check-mux-pulse: final parasitics
	mkdir -p $(CHECK_LOGS)
	$(PYTHON) scripts/check_mux_pulse.py $(FLOW_DIR)/final.odb --spef '$(VIEW_DIR)/final_{corner}.spef' \
		--work $(CHECK_WORK)/mux_pulse | tee $(CHECK_LOGS)/check_mux_pulse.log

check-slvt: final
	mkdir -p $(CHECK_LOGS)
	$(PYTHON) scripts/check_slvt.py $(FLOW_DIR)/final.odb \
		--work $(CHECK_WORK)/slvt | tee $(CHECK_LOGS)/check_slvt.log

check-floorplan: final
	mkdir -p $(CHECK_LOGS)
	$(PYTHON) scripts/check_floorplan.py $(FLOW_DIR)/final.odb --floorplan $(FLOW_DIR)/3_floorplan.odb \
		| tee $(CHECK_LOGS)/check_floorplan_final.log

checks: check-scan check-reset check-switch check-mux-pulse check-clock check-slvt check-floorplan

# HAND-OFF VIEWS
# Two copies of the block from its LEF and Liberty, timed at their ports in
# each functional mode and corner. The tests edit copies of the views that
# make handoff wrote, so they are skipped where there are none.
.PHONY: check-views test-check-views

check-views: handoff
	mkdir -p $(CHECK_LOGS)
	$(PYTHON) scripts/check_views.py --views $(HANDOFF_DIR) --openroad $(OPENROAD) --work $(CHECK_WORK)/views \
		| tee $(CHECK_LOGS)/check_views.log

test-check-views:
	$(PYTHON) -m pytest -q -rs tests/cases/views

# EARLY CHECKS
check-scan-place: cts
	mkdir -p $(CHECK_LOGS)
	$(PYTHON) scripts/sim_scan_shift.py --odb $(FLOW_DIR)/6_cts.odb --chains $(FLOW_DIR)/scan_chains.txt \
		--work $(CHECK_WORK)/scan_place | tee $(CHECK_LOGS)/check_scan_place.log

check-reset-rtl:
	mkdir -p $(CHECK_LOGS)
	$(PYTHON) scripts/sim_reset_x.py --work $(CHECK_WORK)/reset_rtl | tee $(CHECK_LOGS)/check_reset_rtl.log

check-switch-place: place
	mkdir -p $(CHECK_LOGS)
	$(PYTHON) scripts/sim_clock_switch.py --odb $(FLOW_DIR)/5_place.odb \
		--work $(CHECK_WORK)/switch_place | tee $(CHECK_LOGS)/check_switch_place.log

check-clock-cts: cts
	mkdir -p $(CHECK_LOGS)
	$(PYTHON) scripts/check_clock_tree.py $(FLOW_DIR)/6_cts.odb \
		--work $(CHECK_WORK)/clock_cts | tee $(CHECK_LOGS)/check_clock_cts.log

check-slvt-place: place
	mkdir -p $(CHECK_LOGS)
	$(PYTHON) scripts/check_slvt.py $(FLOW_DIR)/5_place.odb \
		--work $(CHECK_WORK)/slvt_place | tee $(CHECK_LOGS)/check_slvt_place.log

checks-place: check-scan-place check-reset-rtl check-switch-place check-clock-cts check-slvt-place

# SIGN-OFF AND CI
# The own checks run after the sign-off command whatever its verdict, and
# the target fails if either failed. The command's exit code is kept in a
# file, so that the line with $(MAKE), which make -n still runs, holds no
# more than the checks.
signoff: final
	mkdir -p $(FLOW_DIR)/logs
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) | tee $(FLOW_DIR)/logs/signoff.log; \
		echo $$? > $(FLOW_DIR)/logs/signoff.exit
	$(MAKE) -k checks
	exit $$(cat $(FLOW_DIR)/logs/signoff.exit)

bench:
	mkdir -p $(FLOW_DIR)/logs
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff_bench -j $(THREADS) \
		| tee $(FLOW_DIR)/logs/bench.log

# CI runs the model and check tests, the bench with its coverage and
# mutants, and the flow through global placement.
ci:
	$(PYTHON) -m pytest -q tests/test_model.py tests/cases/floorplan tests/cases/latency
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff_ci -j $(THREADS)
	$(MAKE) ci-flow

# CI stops at global placement to stay near 20 minutes. The early check
# judges the constraints and taps on that database, with the chains not yet
# stitched.
ci-flow: gpl
	$(PYTHON) scripts/check_floorplan.py $(FLOW_DIR)/5_1_gpl.odb | tee $(FLOW_DIR)/logs/check_floorplan.log
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/5_1_gpl.odb -j $(THREADS) | tee $(FLOW_DIR)/logs/early.log

clean:
	rm -rf $(FLOW_DIR)
