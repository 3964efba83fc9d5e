# MURPHI MODELS
# Run outside CI. Each verifier exits non-zero on a failed property.
MODEL_BUILD = build/model
MODEL_NAMES = aps_protocol aps_pipeline
MODEL_VERIFIERS = $(MODEL_NAMES:%=$(MODEL_BUILD)/%)

$(MODEL_VERIFIERS): $(MODEL_BUILD)/%: model/murphi/%.m
	mkdir -p $(MODEL_BUILD)
	rumur --threads 4 --output $@.c $<
	cc -O2 -mcx16 -o $@ $@.c -lpthread

model: $(MODEL_VERIFIERS)
	$(MODEL_BUILD)/aps_protocol > $(MODEL_BUILD)/aps_protocol.log 2>&1 || (tail -n 80 $(MODEL_BUILD)/aps_protocol.log; exit 1)
	grep -a -A2 '^Status' $(MODEL_BUILD)/aps_protocol.log
	grep -a 'states, ' $(MODEL_BUILD)/aps_protocol.log
	$(MODEL_BUILD)/aps_pipeline > $(MODEL_BUILD)/aps_pipeline.log 2>&1 || (tail -n 80 $(MODEL_BUILD)/aps_pipeline.log; exit 1)
	grep -a -A2 '^Status' $(MODEL_BUILD)/aps_pipeline.log
	grep -a 'states, ' $(MODEL_BUILD)/aps_pipeline.log
