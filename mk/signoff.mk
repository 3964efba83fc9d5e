.PHONY: signoff hold-share-top vt-share-top hold-survey-top input-hold-study

# TOP TARGETS
hold-share-top: $(TOP_STAMPS)/final.done
	HOLD_ODB=$(TOP_RESULTS)/6_final.odb openroad -no_init -exit scripts/hold_share.tcl

vt-share-top: $(TOP_STAMPS)/final.done
	VT_ODB=$(TOP_RESULTS)/6_final.odb openroad -no_init -exit scripts/vt_share.tcl

# HOLD BUFFER REPORTS
# Reports, not checks: where the top's hold buffers sit (start and end of
# each), and what the copy-input paths need at each corner.
hold-survey-top: $(TOP_STAMPS)/final.done
	HOLD_ODB=$(TOP_RESULTS)/6_final.odb openroad -no_init -exit scripts/hold_survey.tcl

input-hold-study: $(TOP_STAMPS)/final.done
	mkdir -p $(ECO_TABLES)
	for corner in fast slow; do \
	  log=$(ECO_TABLES)/input_hold_$$corner.log; \
	  $(ECO_RUN) RUN_SCRIPT=$(CURDIR)/scripts/input_hold_study.tcl RUN_LOG_NAME_STEM=study_input_hold_$$corner \
	    ECO_STAGE=5_route ECO_MODE=func ECO_CORNER=$$corner > $$log 2>&1 || { tail -n 20 $$log; exit 1; }; \
	  grep '^input hold study' $$log || { echo "input-hold-study: no result in $$log"; exit 1; }; \
	done

# FULL SIGN-OFF
# Both levels from RTL to GDS, then sign-off and the project's own checks.
# Takes hours, so it runs outside CI.
signoff:
	scripts/signoff.sh
