# ============================================================================
# Makefile  Flow stages, checks and sign-off of dpd
# ============================================================================

DESIGN     ?= dpd
BUILD_DIR  ?= build/$(DESIGN)
RTL_DIR    ?= rtl
NUM_CORES  ?= 4
ROUTE_CORES ?= 12
FLOW_HOME  ?= /opt/orfs/flow

export BUILD_DIR RTL_DIR NUM_CORES FLOW_HOME

YOSYS      ?= yosys
OPENROAD   ?= openroad -no_init -exit
SIGNOFF    ?= signoff

STAMP_DIR  := $(BUILD_DIR)/stamps
LOG_DIR    := $(BUILD_DIR)/logs

.DELETE_ON_ERROR:
.PHONY: all synth floorplan pdn place scan tree cts grt route eco pin hold finish gds ci-flow \
        check-floorplan check-sdc early clean FORCE

all: place

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------

SETTINGS         := flow/settings.tcl
BACKEND_SETTINGS := flow/settings_backend.tcl
RTL_FILES        := $(sort $(wildcard $(RTL_DIR)/*.v $(RTL_DIR)/*.sv))
SDC_FILES        := $(sort $(wildcard constraints/*.sdc))
TOOL_VERSIONS    := $(shell $(YOSYS) -V 2>&1 | head -1) $(shell openroad -version 2>&1 | head -1)

SYNTH_INPUTS     := $(SETTINGS) flow/scripts/synth.tcl flow/scripts/abc_delay.script $(RTL_FILES)
FLOORPLAN_INPUTS := $(SETTINGS) flow/scripts/session.tcl flow/scripts/floorplan.tcl flow/scripts/scan_swap.tcl
PDN_INPUTS       := $(SETTINGS) flow/scripts/session.tcl flow/scripts/pdn.tcl
PLACE_INPUTS     := $(SETTINGS) flow/scripts/session.tcl flow/scripts/place.tcl $(SDC_FILES)
SCAN_INPUTS      := $(SETTINGS) flow/scripts/session.tcl flow/scripts/clock_tree.tcl flow/scripts/scan_stitch.tcl $(SDC_FILES)
TREE_INPUTS      := $(SETTINGS) $(BACKEND_SETTINGS) flow/scripts/session.tcl flow/scripts/corners.tcl flow/scripts/clock_tree.tcl \
                    flow/scripts/cts_tree.tcl $(SDC_FILES)
CTS_INPUTS       := $(SETTINGS) $(BACKEND_SETTINGS) flow/scripts/session.tcl flow/scripts/corners.tcl flow/scripts/clock_tree.tcl \
                    flow/scripts/cts.tcl $(SDC_FILES)
GRT_INPUTS       := $(SETTINGS) $(BACKEND_SETTINGS) flow/scripts/session.tcl flow/scripts/corners.tcl flow/scripts/global_route.tcl $(SDC_FILES)
ROUTE_INPUTS     := $(SETTINGS) $(BACKEND_SETTINGS) flow/scripts/session.tcl flow/scripts/detail_route.tcl
ECO_INPUTS       := $(SETTINGS) $(BACKEND_SETTINGS) flow/scripts/session.tcl flow/scripts/corners.tcl \
                    flow/scripts/eco_clock_select.tcl flow/scripts/eco_clock_apply.tcl flow/scripts/eco_clock_route.tcl \
                    flow/scripts/eco_clock_route.sh \
                    flow/scripts/eco.tcl flow/scripts/eco_apply.tcl $(SDC_FILES)
PIN_INPUTS       := $(SETTINGS) $(BACKEND_SETTINGS) flow/scripts/session.tcl flow/scripts/eco_pin.tcl \
                    flow/scripts/eco_clock_route.tcl flow/scripts/eco_clock_route.sh $(SDC_FILES)
HOLD_INPUTS      := $(SETTINGS) $(BACKEND_SETTINGS) flow/scripts/session.tcl \
                    flow/scripts/eco_hold.tcl flow/scripts/eco_clock_route.tcl flow/scripts/eco_clock_route.sh $(SDC_FILES)
FINISH_INPUTS    := $(SETTINGS) $(BACKEND_SETTINGS) flow/scripts/session.tcl flow/scripts/finish.tcl
GDS_INPUTS       := flow/scripts/wire_shapes.py flow/scripts/gds_wires.py

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A checkout lays every file anew, so dates say nothing. Each stage depends
# on a stamp that holds the hash of its inputs' content and of the tools,
# and the stamp is rewritten only when that hash changes.
define content_stamp
$(STAMP_DIR)/$(1).sha256: FORCE
	@mkdir -p $$(@D)
	@new=$$@.new.$$$$$$$$; \
	{ sha256sum $(2); echo "$(TOOL_VERSIONS) NUM_CORES=$(NUM_CORES)$(if $(3), $(3))"; } > $$$$new; \
	if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef

$(eval $(call content_stamp,synth,$(SYNTH_INPUTS)))
$(eval $(call content_stamp,floorplan,$(FLOORPLAN_INPUTS)))
$(eval $(call content_stamp,pdn,$(PDN_INPUTS)))
$(eval $(call content_stamp,place,$(PLACE_INPUTS)))
$(eval $(call content_stamp,scan,$(SCAN_INPUTS)))
$(eval $(call content_stamp,tree,$(TREE_INPUTS)))
$(eval $(call content_stamp,cts,$(CTS_INPUTS)))
$(eval $(call content_stamp,grt,$(GRT_INPUTS)))
$(eval $(call content_stamp,route,$(ROUTE_INPUTS),ROUTE_CORES=$(ROUTE_CORES)))
$(eval $(call content_stamp,eco,$(ECO_INPUTS),ROUTE_CORES=$(ROUTE_CORES)))
$(eval $(call content_stamp,pin,$(PIN_INPUTS),ROUTE_CORES=$(ROUTE_CORES)))
$(eval $(call content_stamp,hold,$(HOLD_INPUTS),ROUTE_CORES=$(ROUTE_CORES)))
$(eval $(call content_stamp,finish,$(FINISH_INPUTS)))
$(eval $(call content_stamp,gds,$(GDS_INPUTS)))

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_1_floorplan.odb
pdn: $(BUILD_DIR)/2_2_pdn.odb
place: $(BUILD_DIR)/3_place.odb

$(BUILD_DIR)/1_synth.v: $(STAMP_DIR)/synth.sha256
	@mkdir -p $(LOG_DIR)
	$(YOSYS) -c flow/scripts/synth.tcl > $(LOG_DIR)/1_synth.log 2>&1 || { tail -20 $(LOG_DIR)/1_synth.log; exit 1; }
	@cat $(BUILD_DIR)/reports/synth_cells.txt
	@grep -E 'Chip area' $(BUILD_DIR)/reports/synth_stat.txt

$(BUILD_DIR)/2_1_floorplan.odb: $(STAMP_DIR)/floorplan.sha256 $(BUILD_DIR)/1_synth.v
	@mkdir -p $(LOG_DIR)
	$(OPENROAD) flow/scripts/floorplan.tcl > $(LOG_DIR)/2_1_floorplan.log 2>&1 || { tail -20 $(LOG_DIR)/2_1_floorplan.log; exit 1; }
	@cat $(BUILD_DIR)/reports/floorplan_size.txt

$(BUILD_DIR)/2_2_pdn.odb: $(STAMP_DIR)/pdn.sha256 $(BUILD_DIR)/2_1_floorplan.odb
	@mkdir -p $(LOG_DIR)
	$(OPENROAD) flow/scripts/pdn.tcl > $(LOG_DIR)/2_2_pdn.log 2>&1 || { tail -20 $(LOG_DIR)/2_2_pdn.log; exit 1; }

$(BUILD_DIR)/3_place.odb: $(STAMP_DIR)/place.sha256 $(BUILD_DIR)/2_2_pdn.odb
	@mkdir -p $(LOG_DIR)
	$(OPENROAD) flow/scripts/place.tcl > $(LOG_DIR)/3_place.log 2>&1 || { tail -20 $(LOG_DIR)/3_place.log; exit 1; }
	@cat $(BUILD_DIR)/reports/place_timing.txt

scan: $(BUILD_DIR)/3_scan.odb
tree: $(BUILD_DIR)/4_1_tree.odb
cts: $(BUILD_DIR)/4_cts.odb
grt: $(BUILD_DIR)/5_1_grt.odb
route: $(BUILD_DIR)/5_2_route.odb
eco: $(BUILD_DIR)/5_3_eco.odb
pin: $(BUILD_DIR)/5_4_pin.odb
hold: $(BUILD_DIR)/5_5_hold.odb
finish: $(BUILD_DIR)/6_final.odb
gds: $(BUILD_DIR)/6_final.gds

$(BUILD_DIR)/3_scan.odb: $(STAMP_DIR)/scan.sha256 $(BUILD_DIR)/3_place.odb
	$(OPENROAD) flow/scripts/scan_stitch.tcl > $(LOG_DIR)/3_scan.log 2>&1 || { tail -20 $(LOG_DIR)/3_scan.log; exit 1; }
	@grep '^chain' $(BUILD_DIR)/reports/scan_chains.txt

$(BUILD_DIR)/4_1_tree.odb: $(STAMP_DIR)/tree.sha256 $(BUILD_DIR)/3_scan.odb
	$(OPENROAD) flow/scripts/cts_tree.tcl > $(LOG_DIR)/4_1_tree.log 2>&1 || { tail -20 $(LOG_DIR)/4_1_tree.log; exit 1; }

$(BUILD_DIR)/4_cts.odb: $(STAMP_DIR)/cts.sha256 $(BUILD_DIR)/4_1_tree.odb
	$(OPENROAD) flow/scripts/cts.tcl > $(LOG_DIR)/4_cts.log 2>&1 || { tail -20 $(LOG_DIR)/4_cts.log; exit 1; }

$(BUILD_DIR)/5_1_grt.odb: $(STAMP_DIR)/grt.sha256 $(BUILD_DIR)/4_cts.odb
	$(OPENROAD) flow/scripts/global_route.tcl > $(LOG_DIR)/5_1_grt.log 2>&1 || { tail -20 $(LOG_DIR)/5_1_grt.log; exit 1; }

# The detailed router repeats exactly only at a fixed thread count.
$(BUILD_DIR)/5_2_route.odb: $(STAMP_DIR)/route.sha256 $(BUILD_DIR)/5_1_grt.odb
	NUM_CORES=$(ROUTE_CORES) $(OPENROAD) flow/scripts/detail_route.tcl > $(LOG_DIR)/5_2_route.log 2>&1 \
	    || { tail -20 $(LOG_DIR)/5_2_route.log; exit 1; }

# Repair on the routed database. First register clock pins over the slew
# target move to a nearby leaf of their region, and the changed leaf nets
# are routed again (5_3_clock.odb; the router at its fixed thread count, in
# a session without the timing data of the two before it, and again with a
# net unrouted when it stops on a pin without an access point).
# Then repair on extracted parasitics by threshold-voltage swaps, no
# routing: one session chooses the swaps, a second applies them.
$(BUILD_DIR)/5_3_eco.odb: $(STAMP_DIR)/eco.sha256 $(BUILD_DIR)/5_2_route.odb
	$(OPENROAD) flow/scripts/eco_clock_select.tcl > $(LOG_DIR)/5_3_eco_clock_select.log 2>&1 \
	    || { tail -20 $(LOG_DIR)/5_3_eco_clock_select.log; exit 1; }
	NUM_CORES=$(ROUTE_CORES) $(OPENROAD) flow/scripts/eco_clock_apply.tcl > $(LOG_DIR)/5_3_eco_clock_apply.log 2>&1 \
	    || { tail -20 $(LOG_DIR)/5_3_eco_clock_apply.log; exit 1; }
	@cat $(BUILD_DIR)/reports/eco_clock_apply.txt
	NUM_CORES=$(ROUTE_CORES) bash flow/scripts/eco_clock_route.sh $(BUILD_DIR) $(LOG_DIR) "$(OPENROAD)"
	ECO_INPUT=$(BUILD_DIR)/5_3_clock.odb $(OPENROAD) flow/scripts/eco.tcl > $(LOG_DIR)/5_3_eco.log 2>&1 \
	    || { tail -20 $(LOG_DIR)/5_3_eco.log; exit 1; }
	ECO_INPUT=$(BUILD_DIR)/5_3_clock.odb $(OPENROAD) flow/scripts/eco_apply.tcl > $(LOG_DIR)/5_3_eco_apply.log 2>&1 \
	    || { tail -20 $(LOG_DIR)/5_3_eco_apply.log; exit 1; }
	@cat $(BUILD_DIR)/reports/eco_summary.txt

# Clock buffers at the register clock pins that the clock step could not
# move, routed like the clock step's nets in a build folder of their own.
$(BUILD_DIR)/5_4_pin.odb: $(STAMP_DIR)/pin.sha256 $(BUILD_DIR)/5_3_eco.odb
	@mkdir -p $(BUILD_DIR)/pin/reports $(LOG_DIR)/pin
	PIN_STEP=select $(OPENROAD) flow/scripts/eco_pin.tcl > $(LOG_DIR)/5_4_pin_select.log 2>&1 \
	    || { tail -20 $(LOG_DIR)/5_4_pin_select.log; exit 1; }
	PIN_STEP=apply $(OPENROAD) flow/scripts/eco_pin.tcl > $(LOG_DIR)/5_4_pin.log 2>&1 || { tail -20 $(LOG_DIR)/5_4_pin.log; exit 1; }
	@cat $(BUILD_DIR)/reports/eco_pin.txt
	BUILD_DIR=$(BUILD_DIR)/pin ECO_OUTPUT=$(BUILD_DIR)/5_4_pin.odb NUM_CORES=$(ROUTE_CORES) \
	    bash flow/scripts/eco_clock_route.sh $(BUILD_DIR)/pin $(LOG_DIR)/pin "$(OPENROAD)"

# Delay cells at the hold endpoints under the target in either mode's
# constraints, one corner at a time (the ECO stage's hold repair reads the
# func constraints with SS and FF loaded together), routed like the clock
# step's nets in a build folder of their own.
$(BUILD_DIR)/5_5_hold.odb: $(STAMP_DIR)/hold.sha256 $(BUILD_DIR)/5_4_pin.odb
	@mkdir -p $(BUILD_DIR)/hold/reports $(LOG_DIR)/hold
	HOLD_STEP=extract $(OPENROAD) flow/scripts/eco_hold.tcl > $(LOG_DIR)/5_5_hold_extract.log 2>&1 \
	    || { tail -20 $(LOG_DIR)/5_5_hold_extract.log; exit 1; }
	for mode in shift func; do for corner in FF TT SS; do \
	    log=$(LOG_DIR)/5_5_hold_$${mode}_$${corner}.log; \
	    HOLD_STEP=select HOLD_MODE=$$mode HOLD_CORNER=$$corner $(OPENROAD) flow/scripts/eco_hold.tcl > $$log 2>&1 \
	        || { tail -20 $$log; exit 1; }; \
	    grep '^eco hold: [a-z]* mode at' $$log; \
	done; done
	HOLD_STEP=apply $(OPENROAD) flow/scripts/eco_hold.tcl > $(LOG_DIR)/5_5_hold.log 2>&1 || { tail -20 $(LOG_DIR)/5_5_hold.log; exit 1; }
	@cat $(BUILD_DIR)/reports/eco_hold.txt
	BUILD_DIR=$(BUILD_DIR)/hold ECO_OUTPUT=$(BUILD_DIR)/5_5_hold.odb NUM_CORES=$(ROUTE_CORES) \
	    bash flow/scripts/eco_clock_route.sh $(BUILD_DIR)/hold $(LOG_DIR)/hold "$(OPENROAD)"

$(BUILD_DIR)/6_final.odb: $(STAMP_DIR)/finish.sha256 $(BUILD_DIR)/5_5_hold.odb
	$(OPENROAD) flow/scripts/finish.tcl > $(LOG_DIR)/6_finish.log 2>&1 || { tail -20 $(LOG_DIR)/6_finish.log; exit 1; }

# KLayout finds the LEF files relative to the DEF, so the technology file is
# written beside it.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
GDS_LEFS     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                $(foreach macro,fakeram7_128x64 fakeregfile_128x64 fakeram_256x128 fakeregfile_64x64,$(PLATFORM_DIR)/lef/$(macro).lef)
GDS_CELLS    := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

# The macro abstracts have no layout, so their cells stay empty in the GDS.
# KLayout reads a DEF wire whose short last segment ends with an extension
# of 0 as ending there, while OpenDB extends the segment before it (run
# route2: 36 slivers of 6 nm missing, 9 nets open in the lvs check). The
# database's own wire rectangles are therefore added to the streamed GDS.
$(BUILD_DIR)/6_final.gds: $(STAMP_DIR)/gds.sha256 $(BUILD_DIR)/6_final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --output $(BUILD_DIR)/klayout.lyt --lef-files $(GDS_LEFS) --reference-dir $(BUILD_DIR)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(BUILD_DIR)/6_final.def \
	    -rd in_files="$(GDS_CELLS)" -rd seal_file="" -rd out_file=$(BUILD_DIR)/6_streamed.gds \
	    -rd tech_file=$(BUILD_DIR)/klayout.lyt \
	    -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(LOG_DIR)/6_gds.log 2>&1 \
	    || { tail -20 $(LOG_DIR)/6_gds.log; exit 1; }
	openroad -python -no_init flow/scripts/wire_shapes.py $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final_wires.txt \
	    >> $(LOG_DIR)/6_gds.log 2>&1 || { tail -20 $(LOG_DIR)/6_gds.log; exit 1; }
	$(PYTHON_EXE) flow/scripts/gds_wires.py $(BUILD_DIR)/6_streamed.gds $(BUILD_DIR)/6_final_wires.txt \
	    $(BUILD_DIR)/klayout.lyt $@ >> $(LOG_DIR)/6_gds.log 2>&1 || { tail -20 $(LOG_DIR)/6_gds.log; exit 1; }
	@grep -E '^(wire_shapes|gds_wires):' $(LOG_DIR)/6_gds.log

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Both modes' constraints against the placed database: no pattern that
# matches nothing and no unconstrained endpoint.
check-sdc: $(BUILD_DIR)/3_place.odb flow/scripts/check_sdc.tcl flow/scripts/session.tcl
	@mkdir -p $(LOG_DIR)
	for sdc in constraints/dpd_func.sdc constraints/dpd_shift.sdc; do \
	    SDC_FILE=$$sdc $(OPENROAD) flow/scripts/check_sdc.tcl > $(LOG_DIR)/check_sdc_$$(basename $$sdc .sdc).log 2>&1 \
	        || { tail -20 $(LOG_DIR)/check_sdc_$$(basename $$sdc .sdc).log; exit 1; }; \
	done

check-floorplan: $(BUILD_DIR)/3_place.odb
	CHECK_ODB=$(BUILD_DIR)/3_place.odb CHECK_FLOORPLAN_ODB=$(BUILD_DIR)/2_1_floorplan.odb \
	    $(OPENROAD) scripts/check_floorplan.tcl

ci-flow: place check-sdc check-floorplan

early: $(BUILD_DIR)/3_place.odb
	$(SIGNOFF) run signoff/dpd.toml --early $(BUILD_DIR)/3_place.odb --out build/signoff/early

# Every result from the committed files to GDS, the sign-off command on the
# final database and the project's own checks. The whole run takes hours.
.PHONY: signoff own-checks
own-checks: $(BUILD_DIR)/6_final.gds
	bash scripts/own_checks.sh

# The own checks run beside the sign-off command, whose rtl check alone
# takes most of an hour.
signoff: $(BUILD_DIR)/6_final.gds
	status=0; \
	bash scripts/own_checks.sh > $(LOG_DIR)/own_checks.log 2>&1 & own=$$!; \
	$(SIGNOFF) run signoff/dpd.toml || status=1; \
	wait $$own || status=1; \
	cat $(LOG_DIR)/own_checks.log; \
	exit $$status

clean:
	rm -rf $(BUILD_DIR)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

.PHONY: ci
ci:
	bash scripts/ci.sh

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

include flow/views.mk
