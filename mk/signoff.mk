.PHONY: signoff hold-share-top vt-share-top

# TOP TARGETS
hold-share-top: $(TOP_STAMPS)/final.done
	HOLD_ODB=$(TOP_RESULTS)/6_final.odb openroad -no_init -exit scripts/hold_share.tcl

vt-share-top: $(TOP_STAMPS)/final.done
	VT_ODB=$(TOP_RESULTS)/6_final.odb openroad -no_init -exit scripts/vt_share.tcl

# FULL SIGN-OFF
# Both levels from RTL to GDS, then sign-off and the project's own checks.
# Takes hours, so it runs outside CI.
signoff:
	scripts/signoff.sh
