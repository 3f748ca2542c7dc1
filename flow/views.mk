# Timing views of a routed level, for flow/flow.mk and flow/eco.mk to include.
# One corner a session: with several corners loaded, every view got the slow corner's clock-to-output.
# Each corner's view is timed on that corner's own extraction, as sign-off extracts it (cap scaled by 1.12 at
# slow and 0.88 at fast), where the flow's final SPEF is one nominal extraction for every corner.
# The views are written from the final SDC without its driving cells: write_timing_model counts a driving
# cell on the clock port into every arc, so that the top read hold from the partition better than flat
# timing did. The SDC, database and SPEF go to the view writer under the stem 6_view (ABSTRACT_SOURCE).
# The writer times the block without the SDC's derates and from ideal edges at the pins, and takes each check's
# worst over both values of test_mode, so the partition's input checks are timed again with derates, as slew
# tables and under test_mode where the two modes differ, and its clock-to-output arcs get the clock pin's slew
# (flow/scripts/view_checks.tcl). The top's views get the same session through flow/scripts/top_view_checks.tcl,
# which only the top's stamps hash, so that work on the top's views leaves the partition's results standing.
# $(call write_views,FLOW,RESULTS,RULES,LOGS)
define write_views
	@set -e; \
	mkdir -p $(4); \
	grep -v '^set_driving_cell' $(2)/6_final.sdc > $(2)/6_view.sdc; \
	ln -sf 6_final.odb $(2)/6_view.odb; \
	for corner in slow fast typ; do \
	  case $$corner in slow) unit=1.12 ;; fast) unit=0.88 ;; *) unit=1.0 ;; esac; \
	  EXTRACT_ODB=$(2)/6_final.odb EXTRACT_SPEF=$(2)/6_view_$$corner.spef EXTRACT_RULES=$(3) \
	    EXTRACT_CAPACITANCE_UNIT=$$unit EXTRACT_TECH_LEF=$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	    EXTRACT_VERILOG= openroad -no_init -no_splash -threads $(FLOW_THREADS) \
	    -exit $(ACQ_FLOW_DIR)/../tests/scaled_rc/extract.tcl > $(4)/6_view_$${corner}_extract.log 2>&1 || true; \
	  grep -q '^EXTRACT-DONE' $(4)/6_view_$${corner}_extract.log || \
	    { echo "views: extraction at $$corner failed, see $(4)/6_view_$${corner}_extract.log"; exit 1; }; \
	  ln -sf 6_view_$$corner.spef $(2)/6_view.spef; \
	  $(1) do-generate_abstract ABSTRACT_SOURCE=6_view CORNERS=$$corner; \
	  grep -q '^read_sdc .*/6_view.sdc' $(4)/generate_abstract.log && grep -q '^read_spef .*/6_view.spef' $(4)/generate_abstract.log || \
	    { echo "views: the $$corner view was not timed on its extraction, see $(4)/generate_abstract.log"; exit 1; }; \
	  cp $(4)/generate_abstract.log $(4)/generate_abstract_$$corner.log; \
	  case $(2) in */acq_channel/*) checks=view_checks.tcl ;; *) checks=top_view_checks.tcl ;; esac; \
	  VIEW_LOG=$(4)/generate_abstract_$$corner.log VIEW_CONDITION=test_mode openroad -no_init -no_splash -threads $(FLOW_THREADS) \
	    -exit $(ACQ_FLOW_DIR)/scripts/$$checks > $(4)/view_checks_$$corner.log 2>&1 || true; \
	  grep -q '^VIEW-CHECKS-DONE' $(4)/view_checks_$$corner.log || \
	    { echo "views: the $$corner view's input checks and output arcs were not written again, see $(4)/view_checks_$$corner.log"; exit 1; }; \
	done
endef
