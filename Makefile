# Matcher build

FLOW_BUILD ?= build/flow
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CPUS ?= 0-7

RESULTS = $(FLOW_BUILD)/results/ihp-sg13g2/cfm/base
STAMPS = $(FLOW_BUILD)/stamps
ORFS = taskset -c $(CPUS) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(FLOW_BUILD)) \
	CFM_ROOT=$(CURDIR) CFM_RTL_FILES="$(abspath $(RTL_FILES))"

FLOW_SETTINGS = flow/config.mk constraints/cfm_func.sdc
synth_inputs = $(RTL_FILES) $(FLOW_SETTINGS)
FLOORPLAN_SCRIPTS = floorplan floorplan_plan make_tracks fastroute scan_replace pins macro_place cut_rows port_cells pdn check_supplies
PLACE_SCRIPTS = floorplan_plan mouth_hold scan_stitch check_placed
CTS_SCRIPTS = clock_tree clock_trunk clock_gate_split clock_repair
GRT_SCRIPTS = global_route_setup global_route route_repair
floorplan_inputs = $(RESULTS)/1_2_yosys.v $(FLOW_SETTINGS) $(FLOORPLAN_SCRIPTS:%=flow/scripts/%.tcl)
place_inputs = $(RESULTS)/2_floorplan.odb $(FLOW_SETTINGS) $(PLACE_SCRIPTS:%=flow/scripts/%.tcl)
cts_inputs = $(RESULTS)/3_place.odb $(FLOW_SETTINGS) $(CTS_SCRIPTS:%=flow/scripts/%.tcl)
grt_inputs = $(RESULTS)/4_cts.odb $(FLOW_SETTINGS) $(GRT_SCRIPTS:%=flow/scripts/%.tcl)
route_inputs = $(RESULTS)/5_1_grt.odb $(FLOW_SETTINGS) flow/scripts/clock_ndr.tcl
ECO_SCRIPTS = eco eco_route clock_balance global_route
eco_inputs = $(RESULTS)/6_final.odb $(FLOW_SETTINGS) $(ECO_SCRIPTS:%=flow/scripts/%.tcl) flow/eco.mk
eco2_inputs = $(FLOW_BUILD)/results/ihp-sg13g2/cfm/eco/6_final.odb $(FLOW_SETTINGS) \
	$(ECO_SCRIPTS:%=flow/scripts/%.tcl) flow/eco.mk flow/eco2.mk
eco3_inputs = $(FLOW_BUILD)/results/ihp-sg13g2/cfm/eco2/6_final.odb $(FLOW_SETTINGS) \
	$(ECO_SCRIPTS:%=flow/scripts/%.tcl) flow/eco.mk flow/eco3.mk
eco4_inputs = $(FLOW_BUILD)/results/ihp-sg13g2/cfm/eco3/6_final.odb $(FLOW_SETTINGS) \
	$(DIODE_SCRIPTS:%=flow/scripts/%.tcl) flow/eco4.mk
DIODE_SCRIPTS = eco_diodes eco_route sram_antenna views_antenna global_route
eco5_inputs = $(FLOW_BUILD)/results/ihp-sg13g2/cfm/eco4/6_final.odb $(FLOW_SETTINGS) \
	$(ECO_SCRIPTS:%=flow/scripts/%.tcl) flow/eco5.mk
eco6_inputs = $(FLOW_BUILD)/results/ihp-sg13g2/cfm/eco5/6_final.odb $(FLOW_SETTINGS) \
	$(ECO_SCRIPTS:%=flow/scripts/%.tcl) flow/scripts/clock_trim.tcl flow/eco6.mk
# The sixth round (flow/eco6.mk) is a trial until a build of it has given
# the views that views/ holds: until then the last round is the fifth, and
# `make signoff LAST_ECO=eco6` builds and signs off the sixth.
LAST_ECO ?= eco5

.PHONY: synth floorplan place cts grt route eco eco2 eco3 eco4 eco5 eco6 check-floorplan clean-flow FORCE

synth: $(STAMPS)/synth.done
floorplan: $(STAMPS)/floorplan.done
place: $(STAMPS)/place.done
cts: $(STAMPS)/cts.done
grt: $(STAMPS)/grt.done
route: $(STAMPS)/route.done
eco: $(STAMPS)/eco.done
eco2: $(STAMPS)/eco2.done
eco3: $(STAMPS)/eco3.done
eco4: $(STAMPS)/eco4.done
eco5: $(STAMPS)/eco5.done
eco6: $(STAMPS)/eco6.done

# A stage reruns when the content of its inputs changes: each hash file is
# rewritten only when the hash differs, and the stage depends on its date.
$(STAMPS)/%.hash: FORCE
	@mkdir -p $(@D)
	@sha256sum $(sort $($*_inputs)) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(STAMPS)/synth.done: $(STAMPS)/synth.hash
	$(ORFS) clean_synth
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	touch $@

$(STAMPS)/floorplan.hash: $(STAMPS)/synth.done
$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.hash
	$(ORFS) clean_floorplan
	$(ORFS) do-floorplan
	touch $@

$(STAMPS)/place.hash: $(STAMPS)/floorplan.done
$(STAMPS)/place.done: $(STAMPS)/place.hash
	$(ORFS) clean_place
	$(ORFS) do-place
	touch $@

$(STAMPS)/cts.hash: $(STAMPS)/place.done
$(STAMPS)/cts.done: $(STAMPS)/cts.hash
	$(ORFS) clean_cts
	$(ORFS) do-cts
	touch $@

$(STAMPS)/grt.hash: $(STAMPS)/cts.done
$(STAMPS)/grt.done: $(STAMPS)/grt.hash
	$(ORFS) clean_route
	$(ORFS) do-grt
	touch $@

# detailed route, fill cells, final report and GDS
$(STAMPS)/route.hash: $(STAMPS)/grt.done
$(STAMPS)/route.done: $(STAMPS)/route.hash
	$(ORFS) clean_finish
	rm -f $(RESULTS)/5_2_route.odb $(RESULTS)/5_3_fillcell.odb $(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(ORFS) do-finish
	$(ORFS) do-gds
	touch $@

# ECO rounds
# Each round repairs the routed block of the stage before against sign-off's
# own extraction of it at each corner, which reads longer delays on the
# same wires than the flow's, in a flow variant of its own, and ends with
# the flow's own final report and GDS. Sign-off is asked for its parasitics
# alone. A round's settings are in flow/ROUND.mk, an input of the round.
# Sign-off, the views and the picture take the database of the round named
# by LAST_ECO.
define eco_round
include flow/$(1).mk

$$(STAMPS)/$(1).hash: $$(STAMPS)/$(3).done
$$(STAMPS)/$(1).done: $$(STAMPS)/$(1).hash
	signoff run signoff/cfm.toml --only parasitics -D results=$$(FLOW_BUILD)/results/ihp-sg13g2/cfm/$(2) \
		--out $$(FLOW_BUILD)/parasitics/$(2)
	$$(ORFS) FLOW_VARIANT=$(1) $$(call eco_from,$(2)) $$($(1)_settings) clean_finish
	$$(ORFS) FLOW_VARIANT=$(1) $$(call eco_from,$(2)) $$($(1)_settings) \
		run RUN_SCRIPT=$$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	$$(ORFS) FLOW_VARIANT=$(1) $$(call eco_from,$(2)) $$($(1)_settings) do-6_report do-gds
	touch $$@
endef
eco_from = CFM_ECO_SOURCE=$(abspath $(FLOW_BUILD))/results/ihp-sg13g2/cfm/$(1)/6_final.odb \
	CFM_ECO_SPEF_DIR=$(abspath $(FLOW_BUILD))/parasitics/$(1)/parasitics

$(eval $(call eco_round,eco,base,route))
$(eval $(call eco_round,eco2,eco,eco))
$(eval $(call eco_round,eco3,eco2,eco2))

# antenna diodes
# The fourth round adds an antenna diode at each SRAM input whose ratio,
# read with the SRAM's own metal, is over the limit in flow/eco4.mk, routes
# those nets again and reports any input port whose wiring reaches a gate
# below the port's diode; it needs no parasitics.
include flow/eco4.mk
eco4_from = CFM_ECO_SOURCE=$(abspath $(FLOW_BUILD))/results/ihp-sg13g2/cfm/eco3/6_final.odb
$(STAMPS)/eco4.hash: $(STAMPS)/eco3.done
$(STAMPS)/eco4.done: $(STAMPS)/eco4.hash
	$(ORFS) FLOW_VARIANT=eco4 $(eco4_from) $(eco4_settings) clean_finish
	$(ORFS) FLOW_VARIANT=eco4 $(eco4_from) $(eco4_settings) \
		run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_diodes.tcl RUN_LOG_NAME_STEM=6_0_eco
	$(ORFS) FLOW_VARIANT=eco4 $(eco4_from) $(eco4_settings) do-6_report do-gds
	touch $@

# last repair
# The fifth round repairs on sign-off's extraction of the fourth round's
# layout and routes only what it changes (flow/eco5.mk).
$(eval $(call eco_round,eco5,eco4,eco4))

# clock round
# The sixth round brings the core clock's latest registers nearer the port
# on sign-off's extraction of the fifth round's layout and routes only what
# it changes (flow/eco6.mk).
$(eval $(call eco_round,eco6,eco5,eco5))

check-floorplan: place
	CFM_BUILD=$(FLOW_BUILD) openroad -no_init -exit scripts/check_floorplan.tcl

clean-flow:
	rm -rf $(FLOW_BUILD)/results $(FLOW_BUILD)/logs $(FLOW_BUILD)/objects $(FLOW_BUILD)/reports $(FLOW_BUILD)/parasitics $(STAMPS)

FORCE:

# bench, model and cases
include tb/bench.mk

# layout picture
PICTURE ?= doc/images/cfm_final.png

.PHONY: picture
picture: $(LAST_ECO)
	@mkdir -p $(dir $(PICTURE))
	openroad -python -no_splash -exit scripts/layout_picture.py $(FLOW_BUILD)/results/ihp-sg13g2/cfm/$(LAST_ECO)/6_final.odb $(PICTURE)

# continuous integration
# The function checks and the flow run side by side, on separate cores.
SIGNOFF = signoff run signoff/cfm.toml

.PHONY: ci ci-function ci-flow
ci:
	$(MAKE) -j 2 ci-function ci-flow

ci-function: model-test check-cases
	$(SIGNOFF) --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/ci-function
	$(MAKE) check-exclusions COVERAGE_DATA=build/signoff/ci-function/coverage/line0

ci-flow: check-floorplan
	$(SIGNOFF) --early $(RESULTS)/3_place.odb -j 2 --out build/signoff/ci-early

# project checks beside sign-off
CHECK_ODB ?= $(RESULTS)/6_final.odb
CHECK_GDS ?= $(RESULTS)/6_final.gds
RUN_CHECK = python3 scripts/run_check.py

.PHONY: check-pins check-scan check-xsim check-clock check-outline check-tm2 check-rejects check-exclusions

check-pins:
	CHECK_ODB=$(CHECK_ODB) $(RUN_CHECK) --timeout 600 pins openroad -no_init -no_splash -exit scripts/check_pins.tcl

check-scan:
	$(RUN_CHECK) --timeout 3600 scan python3 scripts/check_scan.py --odb $(CHECK_ODB)

check-xsim: synth
	$(RUN_CHECK) --timeout 1800 xsim python3 scripts/check_xsim.py --netlist $(RESULTS)/1_2_yosys.v

# sign-off's extraction of the last round
# The own clock checks read the same parasitics as sign-off's timing, which
# puts more delay on the tree's wires than the flow's own extraction.
LAST_SPEFS = $(FLOW_BUILD)/parasitics/$(LAST_ECO)/parasitics
$(LAST_SPEFS)/slow_1p08V_125C.spef: $(STAMPS)/$(LAST_ECO).done
	signoff run signoff/cfm.toml --only parasitics -D results=$(ECO_RESULTS) --out $(FLOW_BUILD)/parasitics/$(LAST_ECO)

# The clock check reads the parasitics in CLOCK_SPEFS when it is set, and
# otherwise the flow's own extraction beside a 6_final.odb.
CLOCK_SPEFS ?=
clock_spef_args = $(if $(CLOCK_SPEFS),--spef-slow $(CLOCK_SPEFS)/slow_1p08V_125C.spef \
	--spef-fast $(CLOCK_SPEFS)/fast_1p32V_m40C.spef)

check-clock: $(if $(CLOCK_SPEFS),$(CLOCK_SPEFS)/slow_1p08V_125C.spef)
	$(RUN_CHECK) --timeout 3600 clock python3 scripts/check_clock.py --odb $(CHECK_ODB) $(clock_spef_args)

check-outline: floorplan
	CHECK_ODB=$(RESULTS)/2_floorplan.odb $(RUN_CHECK) --timeout 600 outline openroad -no_init -no_splash -exit scripts/check_outline.tcl

check-tm2:
	$(RUN_CHECK) --timeout 1200 tm2 $(PYTHON_EXE) scripts/check_tm2.py $(CHECK_GDS)

# Sign-off's coverage exclusions select a point by its line's text alone, so
# this check reads the coverage data of a sign-off run and holds each
# exclusion to the case arms that its reason names.
COVERAGE_DATA ?= build/signoff/cfm/coverage/line0
check-exclusions:
	$(RUN_CHECK) --timeout 600 exclusions python3 scripts/check_exclusions.py --coverage $(COVERAGE_DATA)

# The delivered SDC's case reads the views' settings from the environment.
check-rejects: place views
	env -u CFM_TEST_FREE $(views_sdc_env) $(RUN_CHECK) --timeout 7200 rejects python3 scripts/check_rejects.py \
		--gds $(CHECK_GDS) --views $(VIEWS_DIR) --views-odb $(VIEWS_ODB) --cell-lefs $(VIEWS_CELL_LEFS) \
		--top-layer $(VIEWS_TOP_LAYER) --sdc-expect $(VIEWS_WORK)/sdc/func_project.txt

# clock insertion delay and skew at each stage
# The tree and global route stages are read on the placement estimate, the
# routed stages on sign-off's extraction where an ECO round or the clock
# check asked for it, and on the flow's own extraction beside the database
# otherwise.
ECO_DIR = $(FLOW_BUILD)/results/ihp-sg13g2/cfm
stage_spefs = :$(FLOW_BUILD)/parasitics/$(1)/parasitics/slow_1p08V_125C.spef:$(FLOW_BUILD)/parasitics/$(1)/parasitics/fast_1p32V_m40C.spef
CLOCK_STAGES = cts=$(RESULTS)/4_cts.odb grt=$(RESULTS)/5_1_grt.odb \
	route=$(RESULTS)/6_final.odb$(call stage_spefs,base) \
	eco=$(ECO_DIR)/eco/6_final.odb$(call stage_spefs,eco) \
	eco2=$(ECO_DIR)/eco2/6_final.odb$(call stage_spefs,eco2) \
	eco3=$(ECO_DIR)/eco3/6_final.odb eco4=$(ECO_DIR)/eco4/6_final.odb$(call stage_spefs,eco4) \
	eco5=$(ECO_DIR)/eco5/6_final.odb$(call stage_spefs,eco5) \
	$(if $(filter eco6,$(LAST_ECO)),eco6=$(ECO_DIR)/eco6/6_final.odb$(call stage_spefs,eco6))

.PHONY: clock-stages
clock-stages: $(LAST_SPEFS)/slow_1p08V_125C.spef
	$(RUN_CHECK) --timeout 5400 clock-stages python3 scripts/clock_stages.py --flow-build $(FLOW_BUILD) \
		--stages $(CLOCK_STAGES)

# whole sign-off
# It rebuilds the layout through the last ECO round and the hand-off views,
# then runs every check of the sign-off command on the last round's
# database, recording its figures in runs/signoff.csv, and beside it the
# project's own checks, four at a time, then the exclusions check on its
# coverage data.
ECO_RESULTS = $(FLOW_BUILD)/results/ihp-sg13g2/cfm/$(LAST_ECO)

OWN_CHECKS = check-pins check-scan check-xsim check-clock check-outline check-floorplan check-tm2 \
	check-model check-rejects clock-stages

.PHONY: signoff
signoff: $(LAST_ECO)
	status=0 ; \
	$(MAKE) views || status=1 ; \
	$(SIGNOFF) -j 8 --record -D results=$(ECO_RESULTS) --out build/signoff/cfm & signoff=$$! ; \
	$(MAKE) -k -j 4 $(OWN_CHECKS) \
		CHECK_ODB=$(ECO_RESULTS)/6_final.odb CHECK_GDS=$(ECO_RESULTS)/6_final.gds CLOCK_SPEFS=$(LAST_SPEFS) || status=1 ; \
	wait $$signoff || status=1 ; \
	$(MAKE) check-exclusions || status=1 ; \
	exit $$status

# hand-off views and the model check
include flow/views.mk
