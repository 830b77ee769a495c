# ============================================================================
# views.mk  Hand-off views of the final database and their readback
# ============================================================================

DESIGN            ?= dpd
VIEWS_DIR         ?= $(BUILD_DIR)/views
VIEWS_SIGNOFF_DIR ?= build/signoff/dpd
STA               ?= sta

VIEWS_MODES   := func shift
VIEWS_CORNERS := SS TT FF
VIEWS_ODB     := $(BUILD_DIR)/6_final.odb
VIEWS_WORK    := $(BUILD_DIR)/views_work
VIEWS_LOGS    := $(BUILD_DIR)/logs
VIEWS_ENV     := BUILD_DIR=$(BUILD_DIR) NUM_CORES=$(NUM_CORES) VIEWS_DIR=$(VIEWS_DIR)
VIEWS_INPUTS  := flow/settings.tcl flow/scripts/session.tcl

VIEWS_PHYSICAL := $(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN)_pg.v
VIEWS_SPEF     := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).spef)
VIEWS_RUNS     := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(mode)_$(corner)))
VIEWS_SDC      := $(foreach run,$(VIEWS_RUNS),$(VIEWS_DIR)/$(DESIGN)_$(run).sdc)
VIEWS_LIBERTY  := $(foreach run,$(VIEWS_RUNS),$(VIEWS_DIR)/$(DESIGN)_$(run).lib)
VIEWS_ALL      := $(VIEWS_DIR)/$(DESIGN).gds $(VIEWS_PHYSICAL) $(VIEWS_SPEF) $(VIEWS_SDC) $(VIEWS_LIBERTY)

.PHONY: views views-check

# ----------------------------------------------------------------------------
# Layout, abstract and netlists
# ----------------------------------------------------------------------------

$(VIEWS_DIR)/$(DESIGN).gds: $(BUILD_DIR)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_PHYSICAL) &: $(VIEWS_ODB) $(VIEWS_INPUTS) flow/scripts/views.tcl
	@mkdir -p $(VIEWS_DIR) $(VIEWS_LOGS)
	$(VIEWS_ENV) $(OPENROAD) flow/scripts/views.tcl > $(VIEWS_LOGS)/views.log 2>&1 \
	    || { tail -20 $(VIEWS_LOGS)/views.log; exit 1; }

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The sign-off run extracts from its copy of the final database, so
# parasitics older than the database belong to an earlier layout.
$(VIEWS_SPEF): $(VIEWS_DIR)/$(DESIGN)_%.spef: $(VIEWS_SIGNOFF_DIR)/parasitics/%.spef $(VIEWS_ODB)
	@mkdir -p $(@D)
	@test $< -nt $(VIEWS_ODB) || { echo "$<: older than $(VIEWS_ODB)"; exit 1; }
	cp $< $@

# ----------------------------------------------------------------------------
# Constraints and timing models
# ----------------------------------------------------------------------------

# The port budgets count from the register nearest the mean clock arrival,
# which differs between corners, so the constraints are written for each
# mode and corner.
define views_constraints
$(VIEWS_DIR)/$(DESIGN)_$(1)_$(2).sdc: $(VIEWS_ODB) $(VIEWS_DIR)/$(DESIGN)_$(2).spef $(wildcard constraints/*.sdc) \
                                      $(VIEWS_INPUTS) flow/scripts/views_timing.tcl
	@mkdir -p $(VIEWS_LOGS)
	$(VIEWS_ENV) VIEWS_MODE=$(1) VIEWS_CORNER=$(2) VIEWS_SPEF=$(VIEWS_DIR)/$(DESIGN)_$(2).spef \
	    VIEWS_SDC=constraints/$(DESIGN)_$(1).sdc VIEWS_SDC_OUT=$$@ \
	    $(OPENROAD) flow/scripts/views_timing.tcl > $(VIEWS_LOGS)/views_sdc_$(1)_$(2).log 2>&1 \
	    || { tail -20 $(VIEWS_LOGS)/views_sdc_$(1)_$(2).log; exit 1; }
endef

$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_constraints,$(mode),$(corner)))))

# write_timing_model adds the driving cell of a clock port to every arc,
# so the models are written from copies of the constraints without
# set_driving_cell.
VIEWS_MODEL_SDC := $(patsubst constraints/%,$(VIEWS_WORK)/%,$(wildcard constraints/*.sdc))

$(VIEWS_MODEL_SDC): $(VIEWS_WORK)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell[[:space:]]/d' $< > $@
	@! grep -n set_driving_cell $@

# One session for each mode and corner, with only that corner's libraries
# loaded.
define views_model
$(VIEWS_DIR)/$(DESIGN)_$(1)_$(2).lib: $(VIEWS_ODB) $(VIEWS_DIR)/$(DESIGN)_$(2).spef $(VIEWS_MODEL_SDC) \
                                      $(VIEWS_INPUTS) flow/scripts/views_timing.tcl
	@mkdir -p $(VIEWS_LOGS)
	$(VIEWS_ENV) VIEWS_MODE=$(1) VIEWS_CORNER=$(2) VIEWS_SPEF=$(VIEWS_DIR)/$(DESIGN)_$(2).spef \
	    VIEWS_SDC=$(VIEWS_WORK)/$(DESIGN)_$(1).sdc VIEWS_LIBERTY=$$@ \
	    $(OPENROAD) flow/scripts/views_timing.tcl > $(VIEWS_LOGS)/views_$(1)_$(2).log 2>&1 \
	    || { tail -20 $(VIEWS_LOGS)/views_$(1)_$(2).log; exit 1; }
endef

$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_model,$(mode),$(corner)))))

# ----------------------------------------------------------------------------
# Readback
# ----------------------------------------------------------------------------

# Each view is read once by the tool that takes it: KLayout the GDS,
# OpenROAD the abstract, the netlist with supplies and the models, OpenSTA
# the netlist with the parasitics and constraints of each mode and corner.
# The readback takes the files as they are and never makes a missing one.
# Every model is read in a session of its own, because OpenSTA holds a
# second library with the same cell against the first and warns where
# their arcs differ.
VIEWS_READBACK := $(VIEWS_DIR)/readback.txt

define views_readback
@mkdir -p $(VIEWS_DIR) $(VIEWS_LOGS)
@echo "Readback of the views in $(VIEWS_DIR)" > $(VIEWS_READBACK)
@status=0; \
$(PYTHON_EXE) scripts/views_gds.py --gds $(VIEWS_DIR)/$(DESIGN).gds --lef $(VIEWS_DIR)/$(DESIGN).lef \
    --top $(DESIGN) --report $(VIEWS_READBACK) > $(VIEWS_LOGS)/views_check_gds.log 2>&1 \
    || { echo "FAIL  GDS readback, see $(VIEWS_LOGS)/views_check_gds.log" >> $(VIEWS_READBACK); status=1; }; \
$(VIEWS_ENV) VIEWS_REPORT=$(VIEWS_READBACK) $(OPENROAD) flow/scripts/views_check.tcl \
    > $(VIEWS_LOGS)/views_check_lef.log 2>&1 \
    || { echo "FAIL  abstract readback, see $(VIEWS_LOGS)/views_check_lef.log" >> $(VIEWS_READBACK); status=1; }; \
$(VIEWS_ENV) VIEWS_REPORT=$(VIEWS_READBACK) $(OPENROAD) flow/scripts/views_check_netlist.tcl \
    > $(VIEWS_LOGS)/views_check_netlist.log 2>&1 \
    || { echo "FAIL  netlist readback, see $(VIEWS_LOGS)/views_check_netlist.log" >> $(VIEWS_READBACK); status=1; }; \
for model in $(basename $(notdir $(VIEWS_LIBERTY))); do \
    log=$(VIEWS_LOGS)/views_check_$$model.log; \
    $(VIEWS_ENV) VIEWS_REPORT=$(VIEWS_READBACK) VIEWS_MODEL=$$model $(OPENROAD) flow/scripts/views_check.tcl > $$log 2>&1 \
        || { echo "FAIL  readback of $$model, see $$log" >> $(VIEWS_READBACK); status=1; }; \
done; \
for run in $(VIEWS_RUNS); do \
    mode=$${run%_*}; corner=$${run#*_}; log=$(VIEWS_LOGS)/views_check_sta_$$run.log; \
    $(VIEWS_ENV) VIEWS_REPORT=$(VIEWS_READBACK) VIEWS_MODE=$$mode VIEWS_CORNER=$$corner \
        VIEWS_SIGNOFF_REPORT=$(VIEWS_SIGNOFF_DIR)/report.json \
        $(STA) -no_init -exit flow/scripts/views_check_sta.tcl > $$log 2>&1 \
        || { echo "FAIL  OpenSTA readback $$mode $$corner, see $$log" >> $(VIEWS_READBACK); status=1; }; \
done; \
cat $(VIEWS_READBACK); \
exit $$status
endef

views: $(VIEWS_ALL)
	$(views_readback)

views-check:
	$(views_readback)
