FLOW_HOME ?= /opt/orfs/flow
REVISION ?= base

# Eight threads, fixed, so that runs repeat.
NUM_CORES := 8

# The platform's list plus DFFHQx4, which has no scan twin. It must be given
# on make's command line, since the platform sets the variable itself.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

LEVELS := tag_slice sabugal_tag

orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(CURDIR)/build/$(1) FLOW_VARIANT=$(REVISION) \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)"

results = build/$(1)/results/asap7/$(1)/$(REVISION)
summary = build/$(1)/reports/asap7/$(1)/$(REVISION)/$(2)_summary.rpt
views = build/tag_slice/views/$(REVISION)
# Written once both ECOs of a routed database have run, so that a later make
# does not run them again on their own result.
eco_done = $(call results,$(1))/6_eco.done
# The flow's GDS merge depends on a phony target, so each call of its
# finish writes the GDS again, with a new date inside the file, and a
# sign-off that read the old one no longer matches it (clean-signoff-4).
# Once the ECOs have written the GDS, only the report, netlist and SDC are
# brought up to date, and the ECOs write the GDS again whenever they run.
finish = \
	if [ -f $(call eco_done,$(1)) ] && [ -f $(call results,$(1))/6_final.gds ]; then \
		$(call orfs,$(1)) $(CURDIR)/build/$(1)/logs/asap7/$(1)/$(REVISION)/6_report.log \
			$(CURDIR)/$(call results,$(1))/6_final.v $(CURDIR)/$(call results,$(1))/6_final.sdc; \
	else \
		$(call orfs,$(1)) finish; \
	fi
# The ECOs edit 6_1_fill.odb in place and read the last report's parasitics,
# so a sequence that stopped part way starts again from the routed database
# and its first extraction, kept aside when the sequence first starts.
eco_start = \
	routed=$(call results,$(1))/6_1_fill_routed; \
	if [ -f $$routed.odb ] && [ ! $(call results,$(1))/5_route.odb -nt $$routed.odb ]; then \
		cp $$routed.odb $(call results,$(1))/6_1_fill.odb && cp $$routed.spef $(call results,$(1))/6_final.spef; \
	else \
		cp $(call results,$(1))/6_1_fill.odb $$routed.odb && cp $(call results,$(1))/6_final.spef $$routed.spef; \
	fi

.PHONY: all synth place route views slice-views check-floorplan ci-flow
.PHONY: $(addprefix synth-,$(LEVELS)) $(addprefix place-,$(LEVELS)) $(addprefix route-,$(LEVELS))

all: route

synth: $(addprefix synth-,$(LEVELS))
place: $(addprefix place-,$(LEVELS))
route: $(addprefix route-,$(LEVELS))

# SLICE

synth-tag_slice: $(if $(filter final,$(REVISION)),final)
	$(call orfs,tag_slice) synth
	$(MAKE) --no-print-directory $(call summary,tag_slice,1_synth)

place-tag_slice: synth-tag_slice
	$(call orfs,tag_slice) place
	$(MAKE) --no-print-directory $(call summary,tag_slice,3_place)

# Clock tree, routing, fill, extraction and GDS, then the threshold-voltage
# ECO on the routed database and a second ECO for hold, slew and
# capacitance with the extracted parasitics, then extraction and GDS again.
# The swaps keep every wire, so the second ECO reads the first extraction.
route-tag_slice: place-tag_slice
	$(call finish,tag_slice)
	if [ ! -f $(call eco_done,tag_slice) ] || [ $(call results,tag_slice)/5_route.odb -nt $(call eco_done,tag_slice) ]; then \
		$(call eco_start,tag_slice) || exit 1; \
		$(call orfs,tag_slice) run RUN_SCRIPT=$(CURDIR)/flow/lib/eco_vt.tcl RUN_LOG_NAME_STEM=eco_vt && \
		$(call orfs,tag_slice) run RUN_SCRIPT=$(CURDIR)/flow/lib/eco_repair.tcl RUN_LOG_NAME_STEM=eco_repair && \
		$(call orfs,tag_slice) do-6_report do-gds && \
		touch $(call eco_done,tag_slice); \
	fi
	$(MAKE) --no-print-directory $(call summary,tag_slice,6_final)

# The slice's abstract and timing views, which the top's flow reads.
slice-views: route-tag_slice
	$(MAKE) --no-print-directory $(views)/tag_slice.lef

# Hand-off views of both revisions (views.mk), after their sign-off runs.
views:
	for revision in $(REVISIONS); do \
		$(MAKE) --no-print-directory handoff-views REVISION=$$revision || exit 1; \
	done

# One OpenROAD run a corner, since a view written with several corners loaded
# takes the slow clock-to-output at every corner.
$(views)/tag_slice.lef: $(call results,tag_slice)/6_final.odb flow/tag_slice/views.tcl constraints/tag_slice.sdc
	for corner in slow typical fast; do \
		$(call orfs,tag_slice) run RUN_SCRIPT=$(CURDIR)/flow/tag_slice/views.tcl RUN_LOG_NAME_STEM=views_$$corner \
			CORNERS=$$corner VIEWS_DIR=$(CURDIR)/$(views) ABSTRACT_SOURCE=6_final || exit 1; \
	done

# TOP
# Synthesis needs no slice view, since tag_slice stays a black box.

synth-sabugal_tag: $(if $(filter final,$(REVISION)),final)
	$(call orfs,sabugal_tag) $(CURDIR)/$(call results,sabugal_tag)/1_2_yosys.v

place-sabugal_tag: synth-sabugal_tag slice-views
	$(call orfs,sabugal_tag) place
	$(MAKE) --no-print-directory $(call summary,sabugal_tag,3_place)

# The top's routed database gets repair rounds after the swaps: hold, slew,
# capacitance and clock leaves with the extracted parasitics of the round
# before. The nets that changed lose their wires, and the router goes over
# the whole top to route them again. Each round clears most of
# what the one before left (runs/top-eco-rounds.rst), and a last swap round
# takes the setup misses that the repairs leave. After the first round,
# another runs only while the final report shows a hold, slew, capacitance
# or fanout violation or the round's router left violations, since each
# round takes an hour or more (runs/clean-signoff-2.rst). A round that
# changes nothing ends the rounds too.
TOP_ECO_ROUNDS := 1 2 3 4
top_eco_metrics = build/sabugal_tag/logs/asap7/sabugal_tag/$(REVISION)/6_report.json
top_eco_drc = build/sabugal_tag/reports/asap7/sabugal_tag/$(REVISION)/eco_repair_drc.rpt

# From the one-track global route (global_route.tcl), the top's detailed
# route peaked at 10.6 GB (clean-signoff-10, base), and an ECO round peaks at
# 12 to 13 GB (clean-signoff-8), so the two revisions' routes and rounds run
# side by side on a 47 GB host, sharing the router lock.
top_router = flock --shared $(CURDIR)/build/sabugal_tag/router.lock
top_eco_router = flock --shared $(CURDIR)/build/sabugal_tag/router.lock

route-sabugal_tag: place-sabugal_tag
	$(call orfs,sabugal_tag) $(CURDIR)/$(call results,sabugal_tag)/5_1_grt.odb
	$(top_router) $(call orfs,sabugal_tag) $(CURDIR)/$(call results,sabugal_tag)/5_2_route.odb
	$(call finish,sabugal_tag)
	if [ ! -f $(call eco_done,sabugal_tag) ] || [ $(call results,sabugal_tag)/5_route.odb -nt $(call eco_done,sabugal_tag) ]; then \
		$(call eco_start,sabugal_tag) || exit 1; \
		$(call orfs,sabugal_tag) run RUN_SCRIPT=$(CURDIR)/flow/lib/eco_vt.tcl RUN_LOG_NAME_STEM=eco_vt || exit 1; \
		for round in $(TOP_ECO_ROUNDS); do \
			rm -f $(top_eco_drc); \
			$(top_eco_router) $(call orfs,sabugal_tag) run RUN_SCRIPT=$(CURDIR)/flow/lib/eco_repair.tcl RUN_LOG_NAME_STEM=eco_repair_round$$round || exit 1; \
			if [ -f $(call results,sabugal_tag)/eco_repair.idle ]; then echo "ECO round $$round changed nothing, later rounds skipped"; break; fi; \
			$(call orfs,sabugal_tag) do-6_report || exit 1; \
			python3 scripts/eco_round_needed.py $(top_eco_metrics) $(top_eco_drc); \
			case $$? in 0) ;; 1) break ;; *) exit 1 ;; esac; \
		done; \
		$(call orfs,sabugal_tag) run RUN_SCRIPT=$(CURDIR)/flow/lib/eco_vt.tcl RUN_LOG_NAME_STEM=eco_vt_last && \
		$(call orfs,sabugal_tag) do-6_report do-gds && \
		touch $(call eco_done,sabugal_tag); \
	fi
	$(MAKE) --no-print-directory $(call summary,sabugal_tag,6_final)

# REPORTS
# Cells, threshold voltages and utilization; after placement also the setup
# and hold slack and the worst paths.

define stage_report
$(call summary,$(1),$(2)): $(call results,$(1))/$(2).odb
	$$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/lib/report_stage.tcl RUN_LOG_NAME_STEM=$(2)_report REPORT_STAGE=$(2)
endef
$(eval $(call stage_report,tag_slice,1_synth))
$(eval $(call stage_report,tag_slice,3_place))
$(eval $(call stage_report,sabugal_tag,3_place))
$(eval $(call stage_report,tag_slice,6_final))
$(eval $(call stage_report,sabugal_tag,6_final))

# CHECKS

CHECK_STAGE ?= 3_place

check-floorplan:
	for level in $(LEVELS); do \
		$(call orfs,$$level) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
			CHECK_STAGE=$(CHECK_STAGE) || exit 1; \
	done

# The routed trunk against its plan: rule, layers, detours and matching.
.PHONY: check-trunk
check-trunk:
	ODB=$(call results,sabugal_tag)/6_final.odb openroad -no_init -exit scripts/check_trunk.tcl

# Supply feed points for sign-off, from the top's grid at floorplan, and the
# grid's drop at floorplan with the slices' power (SLICE_POWER_MW, from the
# slice's own sign-off run).
SLICE_POWER_MW ?= 36.53
.PHONY: power-sources ir-estimate ir-estimate-cts
power-sources:
	ODB=$(call results,sabugal_tag)/2_floorplan.odb OUT=signoff/sabugal_tag_power.toml \
		openroad -no_init -exit scripts/bump_sources.tcl
ir-estimate:
	mkdir -p build/ir_estimate
	ODB=$(call results,sabugal_tag)/2_floorplan.odb POWER_SOURCES=signoff/sabugal_tag_power.toml \
		SLICE_POWER_MW=$(SLICE_POWER_MW) OUT_DIR=build/ir_estimate \
		openroad -no_init -threads $(NUM_CORES) -exit flow/sabugal_tag/ir_estimate.tcl

# The same once the tree is built, with the top's own cells.
ir-estimate-cts:
	mkdir -p build/ir_estimate_cts/$(REVISION)
	$(call orfs,sabugal_tag) run RUN_SCRIPT=$(CURDIR)/flow/sabugal_tag/ir_estimate.tcl \
		RUN_LOG_NAME_STEM=ir_estimate_cts CORNERS=slow \
		ODB=$(CURDIR)/$(call results,sabugal_tag)/4_cts.odb STAGE_SDC=$(CURDIR)/$(call results,sabugal_tag)/4_cts.sdc \
		POWER_SOURCES=$(CURDIR)/signoff/sabugal_tag_power.toml SLICE_POWER_MW=$(SLICE_POWER_MW) \
		OUT_DIR=$(CURDIR)/build/ir_estimate_cts/$(REVISION)

# SIGN-OFF
# Both revisions of every level from a clean checkout to GDS, the ECOs, the
# sign-off command on each configuration, the hand-off views, the project's
# own checks and the revision comparison, then a summary. It takes hours and
# runs outside CI.
#
# The two revisions run side by side, and within a revision the slice's
# sign-off runs while the top is built. The top's sign-off waits for the
# slice's, since it reads that verdict. Every step runs even after a failure:
# a failed step is written to the revision's status file, and the target
# fails at the end if any step did.

REVISIONS := base final
SIGNOFF_JOBS ?= 6
# SIGNOFF_RECORD=--record writes the top's figures into runs/signoff.csv, for
# a run after a change that moves them. The slice runs never record, since
# the two revisions' runs end together and would both rewrite the file.
SIGNOFF_RECORD ?=
config = signoff/$(1)$(if $(filter final,$(2)),_final).toml
config_out = build/signoff/$(1)$(if $(filter final,$(2)),_final)
status_file = build/signoff/failed_$(REVISION).txt
failed = || echo $(1) >> $(status_file)

.PHONY: signoff signoff-revision signoff-steps signoff-views signoff-checks signoff-summary
.PHONY: $(addprefix signoff-level-,$(LEVELS)) $(addprefix signoff-revision-,$(REVISIONS))
signoff:
	status=0; \
	$(MAKE) --no-print-directory -j2 $(addprefix signoff-revision-,$(REVISIONS)) || status=1; \
	$(MAKE) --no-print-directory compare-revisions || status=1; \
	$(MAKE) --no-print-directory signoff-summary; \
	exit $$status

$(addprefix signoff-revision-,$(REVISIONS)):
	$(MAKE) --no-print-directory signoff-revision REVISION=$(patsubst signoff-revision-%,%,$@)

signoff-revision:
	mkdir -p build/signoff
	rm -f $(status_file)
	$(MAKE) --no-print-directory -j2 signoff-steps $(call failed,build)
	@if [ -s $(status_file) ]; then echo "signoff $(REVISION): failed: $$(tr '\n' ' ' < $(status_file))"; exit 1; fi

signoff-steps: signoff-views signoff-checks

signoff-level-tag_slice: route-tag_slice
	$(SIGNOFF) run $(call config,tag_slice,$(REVISION)) -j $(SIGNOFF_JOBS) --out $(call config_out,tag_slice,$(REVISION)) $(call failed,tag_slice)

signoff-level-sabugal_tag: route-sabugal_tag signoff-level-tag_slice
	$(SIGNOFF) run $(call config,sabugal_tag,$(REVISION)) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(call config_out,sabugal_tag,$(REVISION)) $(call failed,sabugal_tag)

# The views take the top's sign-off parasitics. The own checks read only the
# routed databases, so they run beside the top's sign-off.
signoff-views: signoff-level-sabugal_tag
	$(MAKE) --no-print-directory handoff-views $(call failed,views)

# The final revision adds every final case on the project's own bench
# builds, since its sign-off bench holds neither final_decay nor
# final_workload.
signoff-checks: route-sabugal_tag
	$(MAKE) --no-print-directory check-floorplan CHECK_STAGE=6_final $(call failed,check-floorplan)
	for check in vt-share scan-shift flat-timing check-trunk reset-xcheck $(if $(filter final,$(REVISION)),final-bench); do \
		$(MAKE) --no-print-directory $$check $(call failed,$$check); \
	done

signoff-summary:
	python3 scripts/signoff_summary.py $(foreach revision,$(REVISIONS),$(foreach level,$(LEVELS),$(call config_out,$(level),$(revision))))

# The slice through global placement, held to its constraints, supplies and
# floorplan targets.
ci-flow:
	$(call orfs,tag_slice) synth
	$(call orfs,tag_slice) $(CURDIR)/$(call results,tag_slice)/3_3_place_gp.odb
	$(call orfs,tag_slice) run RUN_SCRIPT=$(CURDIR)/scripts/check_flow.tcl RUN_LOG_NAME_STEM=check_flow CHECK_STAGE=3_3_place_gp
	$(call orfs,tag_slice) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan CHECK_STAGE=3_3_place_gp

include verify.mk
include eco/final.mk
include views.mk
