# Hand-off views

FLOW_BUILD ?= build/flow
CPUS ?= 0-7
RUN_CHECK ?= python3 scripts/run_check.py

VIEWS_DIR ?= build/views
VIEWS_WORK ?= $(FLOW_BUILD)/views
VIEWS_STAMPS = $(VIEWS_WORK)/stamps
VIEWS_ECO = $(FLOW_BUILD)/results/ihp-sg13g2/cfm/$(LAST_ECO)
VIEWS_ODB ?= $(VIEWS_ECO)/6_final.odb
VIEWS_GDS ?= $(VIEWS_ODB:.odb=.gds)
VIEWS_THREADS ?= 4
VIEWS_CORNERS = slow typ fast

# Parasitics are extracted from the routed layout. Set VIEWS_PARASITICS to
# estimate only to try the views on a global-routed database.
VIEWS_PARASITICS ?= extract

OPENROAD_VIEWS = taskset -c $(CPUS) env -u CFM_TEST_FREE openroad -no_init -no_splash -threads $(VIEWS_THREADS) -exit

# Liberty of each corner
# The kit characterises its SRAMs for the fast corner at -55 C, not -40 C.
KIT_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref
VIEWS_SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist
views_liberty = $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_$(1).lib $(VIEWS_SRAMS:%=$(KIT_LIBS)/sg13g2_sram/lib/%_$(2).lib)
VIEWS_LIBERTY_slow = $(call views_liberty,slow_1p08V_125C,slow_1p08V_125C)
VIEWS_LIBERTY_typ = $(call views_liberty,typ_1p20V_25C,typ_1p20V_25C)
VIEWS_LIBERTY_fast = $(call views_liberty,fast_1p32V_m40C,fast_1p32V_m55C)

# extraction of each corner
# The platform's extraction rules are nominal only. The kit's OpenRCX rules
# for LibreLane have a maximum and a minimum set, which extract 11% more and
# 12% less capacitance and 2% more and less resistance than the kit's nominal
# set. That family gives over twice the capacitance of the platform's rules,
# which the flow's final report uses, so the platform's extraction is scaled
# by the same spread at the slow and fast corners.
VIEWS_RULES ?= $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

# factors of capacitance and resistance
VIEWS_RC_slow ?= 1.11 1.02
VIEWS_RC_typ ?= 1.0 1.0
VIEWS_RC_fast ?= 0.88 0.98

VIEWS_SPEFS = $(VIEWS_CORNERS:%=$(VIEWS_DIR)/cfm_%.spef)
VIEWS_LIBS = $(VIEWS_CORNERS:%=$(VIEWS_DIR)/cfm_%.lib)
VIEWS_SDCS = $(VIEWS_DIR)/cfm_func.sdc $(VIEWS_DIR)/cfm_shift.sdc
VIEWS_LAYOUT = $(VIEWS_DIR)/cfm.lef $(VIEWS_DIR)/cfm.v $(VIEWS_DIR)/cfm_power.v

.PHONY: views check-model

views: $(VIEWS_DIR)/cfm.gds $(VIEWS_LAYOUT) $(VIEWS_SDCS) $(VIEWS_SPEFS) $(VIEWS_LIBS)

# The ECO stage builds the default database.
$(VIEWS_ECO)/6_final.odb $(VIEWS_ECO)/6_final.gds: $(STAMPS)/$(LAST_ECO).done ;

# content stamps
# Like the flow's stages, a view is rebuilt when the content of its inputs or
# its settings change. A missing input stops make here.
define views_hash
$(if $(strip $(1)),,$(error views: no inputs for $@))
@mkdir -p $(@D)
@sha256sum $(sort $(1)) > $@.files
@echo '$(2)' >> $@.files
@sha256sum < $@.files > $@.new
@rm $@.files
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# layout
$(VIEWS_STAMPS)/gds.hash: $(VIEWS_GDS) FORCE
	$(call views_hash,$(VIEWS_GDS))

$(VIEWS_DIR)/cfm.gds: $(VIEWS_STAMPS)/gds.hash
	@mkdir -p $(@D)
	cp $(VIEWS_GDS) $@.partial
	mv $@.partial $@

# The abstract's antenna figures take the cells' gate and diffusion areas
# from the LEFs that the flow reads.
VIEWS_CELL_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $(VIEWS_SRAMS:%=$(KIT_LIBS)/sg13g2_sram/lef/%.lef)
# the flow's top routing layer
VIEWS_TOP_LAYER = TopMetal1

$(VIEWS_STAMPS)/layout.hash: $(VIEWS_ODB) FORCE
	$(call views_hash,$(VIEWS_ODB) flow/scripts/views_layout.tcl flow/scripts/views_antenna.tcl $(VIEWS_CELL_LEFS),$(VIEWS_TOP_LAYER))

$(VIEWS_LAYOUT) &: $(VIEWS_STAMPS)/layout.hash
	@mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)/layout $(VIEWS_WORK)/logs
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_DIR=$(VIEWS_WORK)/layout \
		VIEWS_CELL_LEFS="$(VIEWS_CELL_LEFS)" VIEWS_TOP_LAYER=$(VIEWS_TOP_LAYER) \
		$(OPENROAD_VIEWS) -log $(VIEWS_WORK)/logs/layout.log flow/scripts/views_layout.tcl
	mv $(VIEWS_LAYOUT:$(VIEWS_DIR)/%=$(VIEWS_WORK)/layout/%) $(VIEWS_DIR)

# constraints
# The delivered SDC of each mode names the reference pins that the sign-off
# command's helper chose on this layout with all three corners loaded, in
# place of the helper (flow/scripts/views_sdc.tcl). A second session reads
# it with no helper in reach, and the worst port slacks of both, at every
# corner, must be the same.
views_sdc_env = VIEWS_ODB=$(VIEWS_ODB) VIEWS_CORNERS="$(VIEWS_CORNERS)" \
	$(foreach c,$(VIEWS_CORNERS),VIEWS_LIBERTY_$(c)="$(VIEWS_LIBERTY_$(c))" VIEWS_SPEF_$(c)=$(VIEWS_DIR)/cfm_$(c).spef)

$(VIEWS_SDCS:$(VIEWS_DIR)/cfm_%.sdc=$(VIEWS_STAMPS)/sdc_%.hash): $(VIEWS_STAMPS)/sdc_%.hash: $(VIEWS_SPEFS) FORCE
	$(call views_hash,$(VIEWS_ODB) $(VIEWS_SPEFS) constraints/cfm_$*.sdc flow/scripts/views_sdc.tcl \
		$(foreach c,$(VIEWS_CORNERS),$(VIEWS_LIBERTY_$(c))))

$(VIEWS_SDCS): $(VIEWS_DIR)/cfm_%.sdc: $(VIEWS_STAMPS)/sdc_%.hash
	@mkdir -p $(@D) $(VIEWS_WORK)/logs $(VIEWS_WORK)/sdc
	$(views_sdc_env) VIEWS_SDC_IN=constraints/cfm_$*.sdc VIEWS_SDC_OUT=$@.partial \
		VIEWS_SDC_SLACKS=$(VIEWS_WORK)/sdc/$*_project.txt \
		$(OPENROAD_VIEWS) -log $(VIEWS_WORK)/logs/sdc_$*.log flow/scripts/views_sdc.tcl
	$(views_sdc_env) VIEWS_SDC_CHECK=$@.partial VIEWS_SDC_EXPECT=$(VIEWS_WORK)/sdc/$*_project.txt \
		$(OPENROAD_VIEWS) -log $(VIEWS_WORK)/logs/sdc_$*_check.log flow/scripts/views_sdc.tcl
	mv $@.partial $@

# The models are written from the functional constraints without drivers,
# because write_timing_model counts the clock port's driving cell into every
# arc.
$(VIEWS_STAMPS)/model_sdc.hash: FORCE
	$(call views_hash,constraints/cfm_func.sdc)

$(VIEWS_WORK)/cfm_model.sdc: $(VIEWS_STAMPS)/model_sdc.hash
	grep -v '^[[:space:]]*set_driving_cell' constraints/cfm_func.sdc > $@.partial
	mv $@.partial $@

# parasitics, one session a corner
$(VIEWS_CORNERS:%=$(VIEWS_STAMPS)/spef_%.hash): $(VIEWS_STAMPS)/spef_%.hash: $(VIEWS_ODB) FORCE
	$(call views_hash,$(VIEWS_ODB) flow/scripts/views_parasitics.tcl $(VIEWS_RULES) $(VIEWS_LIBERTY_$*),$(VIEWS_PARASITICS) $(VIEWS_RC_$*))

$(VIEWS_SPEFS): $(VIEWS_DIR)/cfm_%.spef: $(VIEWS_STAMPS)/spef_%.hash
	@mkdir -p $(@D) $(VIEWS_WORK)/logs
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_CORNER=$* VIEWS_PARASITICS=$(VIEWS_PARASITICS) \
		VIEWS_RULES=$(VIEWS_RULES) VIEWS_RC="$(VIEWS_RC_$*)" VIEWS_LIBERTY="$(VIEWS_LIBERTY_$*)" VIEWS_SPEF=$@.partial \
		$(OPENROAD_VIEWS) -log $(VIEWS_WORK)/logs/spef_$*.log flow/scripts/views_parasitics.tcl
	mv $@.partial $@

# timing models, one session a corner
# A Liberty arc holds one clock-to-output value, and write_timing_model
# writes the latest. At the fast corner, where hold is judged, the earliest
# counts as well: on eco-10 the two differed by up to 3.3% on the APB
# outputs and two scan outputs, the spread of the clock's early and late
# arrivals. There the clocked output arcs are moved to the middle of the
# two, so that both lie within half the spread. On eco-13 the typical
# model's latest was up to 3.05% above the earliest as well, on the track
# outputs, so the typical model is centred too. The slow model keeps the
# latest, which setup at the sign-off corner needs.
VIEWS_CENTRED = fast typ
views_shifts = $(if $(filter $(1),$(VIEWS_CENTRED)),$(VIEWS_WORK)/shifts_$(1).tsv)

$(VIEWS_CORNERS:%=$(VIEWS_STAMPS)/model_%.hash): $(VIEWS_STAMPS)/model_%.hash: $(VIEWS_DIR)/cfm_%.spef $(VIEWS_WORK)/cfm_model.sdc FORCE
	$(call views_hash,$(VIEWS_ODB) $(VIEWS_DIR)/cfm_$*.spef $(VIEWS_WORK)/cfm_model.sdc flow/scripts/views_model.tcl \
		flow/scripts/views_centre.py $(VIEWS_LIBERTY_$*),centred=$(filter $*,$(VIEWS_CENTRED)))

$(VIEWS_LIBS): $(VIEWS_DIR)/cfm_%.lib: $(VIEWS_STAMPS)/model_%.hash
	@mkdir -p $(@D) $(VIEWS_WORK)/logs
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_CORNER=$* VIEWS_LIBERTY="$(VIEWS_LIBERTY_$*)" \
		VIEWS_SDC=$(VIEWS_WORK)/cfm_model.sdc VIEWS_SPEF=$(VIEWS_DIR)/cfm_$*.spef VIEWS_LIBERTY_OUT=$@.partial \
		VIEWS_SHIFTS=$(call views_shifts,$*) \
		$(OPENROAD_VIEWS) -log $(VIEWS_WORK)/logs/model_$*.log flow/scripts/views_model.tcl
	$(if $(call views_shifts,$*),python3 flow/scripts/views_centre.py $@.partial $(call views_shifts,$*))
	mv $@.partial $@

# model check
# Each model is timed against the block at its corner, with the same
# parasitics.
check-model: $(VIEWS_SPEFS) $(VIEWS_LIBS)
	taskset -c $(CPUS) $(RUN_CHECK) --timeout 7200 model python3 scripts/check_model.py \
		--odb $(VIEWS_ODB) --views $(VIEWS_DIR) --output $(VIEWS_WORK)/check
