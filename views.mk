# HAND-OFF VIEWS
# Layout, abstract, timing views, netlist, sign-off parasitics and mode
# constraints of both levels for one revision, in one folder with a manifest.
# The folder is assembled beside its place and moved there only once every
# file is written and checked. It runs after sign-off.

VIEWS_OUT ?= build/views/$(REVISION)
VIEWS_LOG ?= $(VIEWS_OUT).logs
TOP_RESULTS ?= $(call results,sabugal_tag)
TOP_ODB ?= $(TOP_RESULTS)/6_final.odb
TOP_SPEF ?= $(TOP_RESULTS)/6_final.spef
SIGNOFF_HOME ?= build/signoff

view_stage = $(VIEWS_OUT).partial
view_corners = slow typical fast
view_process = $(patsubst slow,SS,$(patsubst typical,TT,$(patsubst fast,FF,$(1))))
view_results = $(if $(filter sabugal_tag,$(1)),$(TOP_RESULTS),$(call results,$(1)))
view_signoff = $(SIGNOFF_HOME)/$(1)$(if $(filter final,$(REVISION)),_final)
slice_views = build/tag_slice/views/$(REVISION)

# COPIES
# As OUTPUT=SOURCE. Each level's own constraints go beside its mode files,
# which source them as constraints/LEVEL.sdc.
view_copies = \
	$(foreach level,$(LEVELS), \
		gds/$(level).gds=$(call view_results,$(level))/6_final.gds \
		netlist/$(level).v=$(call view_results,$(level))/6_final.v \
		$(foreach corner,$(view_corners),spef/$(level)_$(corner).spef=$(call view_signoff,$(level))/parasitics/$(call view_process,$(corner)).spef) \
		$(foreach mode,func shift,constraints/$(level)_$(mode).sdc=constraints/$(level)_$(mode).sdc) \
		constraints/$(level).sdc=constraints/$(level).sdc) \
	lef/tag_slice.lef=$(slice_views)/tag_slice.lef \
	$(foreach corner,$(view_corners),lib/tag_slice_$(corner).lib=$(slice_views)/tag_slice_$(corner).lib)

view_inputs = \
	$(foreach copy,$(view_copies),$(lastword $(subst =, ,$(copy)))) \
	$(TOP_ODB) $(TOP_SPEF) \
	$(foreach level,$(LEVELS),$(call view_signoff,$(level))/report.json)

top_view_script = scripts/handoff_views.tcl ODB=$(TOP_ODB) SPEF=$(TOP_SPEF) SDC=constraints/sabugal_tag.sdc

.PHONY: handoff-views
handoff-views:
	@case "$(REVISION)" in base|final) ;; \
		*) echo "handoff-views: REVISION must be base or final, not '$(REVISION)'" >&2; exit 1 ;; \
	esac
	@missing=0; \
	for file in $(view_inputs); do \
		test -f $$file && continue; \
		case $$file in \
			$(SIGNOFF_HOME)/*) echo "handoff-views: missing $$file, which sign-off writes; run sign-off first" >&2 ;; \
			*) echo "handoff-views: missing $$file" >&2 ;; \
		esac; \
		missing=1; \
	done; \
	exit $$missing

# SIGN-OFF MATCH
	python3 scripts/views_manifest.py check $(call view_signoff,tag_slice)/report.json \
		$(call results,tag_slice)/6_final.gds $(call results,tag_slice)/6_final.odb \
		constraints/tag_slice_func.sdc constraints/tag_slice_shift.sdc
	python3 scripts/views_manifest.py check $(call view_signoff,sabugal_tag)/report.json \
		$(call results,sabugal_tag)/6_final.gds=$(TOP_RESULTS)/6_final.gds \
		$(call results,sabugal_tag)/6_final.odb=$(TOP_ODB) \
		$(call results,tag_slice)/6_final.gds $(call results,tag_slice)/6_final.v \
		$(slice_views)/tag_slice.lef $(foreach corner,$(view_corners),$(slice_views)/tag_slice_$(corner).lib) \
		constraints/sabugal_tag_func.sdc constraints/sabugal_tag_shift.sdc

# COPIES
	rm -rf $(view_stage)
	mkdir -p $(view_stage) $(VIEWS_LOG)
	@for copy in $(view_copies); do \
		output=$(view_stage)/$${copy%%=*}; \
		mkdir -p $$(dirname $$output) && cp $${copy#*=} $$output || exit 1; \
	done

# TOP VIEWS
# One session per corner, since with several corners loaded every view
# takes the slow corner's clock-to-output. The abstract comes with slow.
	@for corner in $(view_corners); do \
		abstract=; \
		test $$corner = slow && abstract=$(view_stage)/lef/sabugal_tag.lef; \
		log=$(VIEWS_LOG)/sabugal_tag_$$corner.log; \
		start=$$(date +%s); \
		FLOW_HOME=$(FLOW_HOME) ODB=$(TOP_ODB) SPEF=$(TOP_SPEF) SDC=constraints/sabugal_tag.sdc CORNER=$$corner \
			MACRO_LIBS=$(slice_views)/tag_slice_$$corner.lib OUT=$(view_stage)/lib/sabugal_tag_$$corner.lib ABSTRACT=$$abstract \
			openroad -no_init -threads 4 -exit scripts/handoff_views.tcl > $$log 2>&1 \
			|| { tail -n 20 $$log; echo "handoff-views: OpenROAD failed at $$corner, see $$log" >&2; exit 1; }; \
		echo "handoff-views: sabugal_tag $$corner in $$(( $$(date +%s) - start )) s"; \
	done

# MANIFEST
	python3 scripts/views_manifest.py write $(view_stage) --revision $(REVISION) \
		$(addprefix --copy ,$(view_copies)) \
		--wrote "lef/sabugal_tag.lef=scripts/handoff_views.tcl ODB=$(TOP_ODB)" \
		$(foreach corner,$(view_corners),--wrote "lib/sabugal_tag_$(corner).lib=$(top_view_script) CORNER=$(corner) MACRO_LIBS=$(slice_views)/tag_slice_$(corner).lib") \
		$(foreach level,$(LEVELS),$(foreach corner,$(view_corners),--signoff spef/$(level)_$(corner).spef=$(call view_signoff,$(level))))
	rm -rf $(VIEWS_OUT)
	mv $(view_stage) $(VIEWS_OUT)
	@echo "handoff-views: $(VIEWS_OUT)/manifest.txt"
