# ============================================================================
# Makefile  Flow stages, checks and sign-off of dpd
# ============================================================================

DESIGN     ?= dpd
BUILD_DIR  ?= build/$(DESIGN)
RTL_DIR    ?= rtl
NUM_CORES  ?= 4
FLOW_HOME  ?= /opt/orfs/flow

export BUILD_DIR RTL_DIR NUM_CORES FLOW_HOME

YOSYS      ?= yosys
OPENROAD   ?= openroad -no_init -exit
SIGNOFF    ?= signoff

STAMP_DIR  := $(BUILD_DIR)/stamps
LOG_DIR    := $(BUILD_DIR)/logs

.DELETE_ON_ERROR:
.PHONY: all synth floorplan pdn place ci-flow check-floorplan check-sdc early \
        cts route finish clean FORCE

all: place

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------

SETTINGS         := flow/settings.tcl
RTL_FILES        := $(sort $(wildcard $(RTL_DIR)/*.v $(RTL_DIR)/*.sv))
SDC_FILES        := $(sort $(wildcard constraints/*.sdc))
TOOL_VERSIONS    := $(shell $(YOSYS) -V 2>&1 | head -1) $(shell openroad -version 2>&1 | head -1)

SYNTH_INPUTS     := $(SETTINGS) flow/scripts/synth.tcl flow/scripts/abc_delay.script $(RTL_FILES)
FLOORPLAN_INPUTS := $(SETTINGS) flow/scripts/session.tcl flow/scripts/floorplan.tcl flow/scripts/scan_swap.tcl
PDN_INPUTS       := $(SETTINGS) flow/scripts/session.tcl flow/scripts/pdn.tcl
PLACE_INPUTS     := $(SETTINGS) flow/scripts/session.tcl flow/scripts/place.tcl $(SDC_FILES)

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A checkout lays every file anew, so dates say nothing. Each stage depends
# on a stamp that holds the hash of its inputs' content and of the tools,
# and the stamp is rewritten only when that hash changes.
define content_stamp
$(STAMP_DIR)/$(1).sha256: FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo "$(TOOL_VERSIONS) NUM_CORES=$(NUM_CORES)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call content_stamp,synth,$(SYNTH_INPUTS)))
$(eval $(call content_stamp,floorplan,$(FLOORPLAN_INPUTS)))
$(eval $(call content_stamp,pdn,$(PDN_INPUTS)))
$(eval $(call content_stamp,place,$(PLACE_INPUTS)))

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

# Clock tree, routing and the final views follow as 4_cts.odb, 5_route.odb
# and 6_final.odb with 6_final.gds, each on the stage before it.
cts route finish:
	@echo "$@: this stage is not in the flow yet" >&2
	@exit 1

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

clean:
	rm -rf $(BUILD_DIR)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

.PHONY: ci
ci:
	bash scripts/ci.sh
