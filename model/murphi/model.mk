# MURPHI MODELS
# Runs outside CI. Each run with a constant switches that fix off and must
# fail with the named check.

MODEL_CHECK := model/murphi/check.sh
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 2
export MODEL_BUILD MODEL_THREADS

.PHONY: model
model:
	@command -v rumur >/dev/null 2>&1 || { echo "model: rumur not found, install the Debian package rumur" >&2; exit 1; }
	$(MODEL_CHECK) migrate
	$(MODEL_CHECK) migrate OLDER_UPDATE_WAIT "new bank misses the newest update"
	$(MODEL_CHECK) migrate DRAIN_TO_INACTIVE "every flip and every clear completes"
	$(MODEL_CHECK) migrate CLEAR_WAITS_FOR_WRITES "access to a bank being cleared"
	$(MODEL_CHECK) migrate CLEAR_REMOVED_BANK "a bank is owned exactly while it is named"
	$(MODEL_CHECK) migrate COPY_CANCEL "copy write replaces a newer update"
	$(MODEL_CHECK) migrate DROP_REMOVED_TARGET "every flip and every clear completes"
	$(MODEL_CHECK) pipeline
	$(MODEL_CHECK) pipeline LOOKAHEAD_FROM_L1 "update write takes a lookup's slot"
	$(MODEL_CHECK) pipeline DRAIN_TO_INACTIVE "flip later than the drain bound"
	$(MODEL_CHECK) pipeline CLEAR_WAITS_FOR_LOOKUPS "lookup reads a bank being cleared"
	$(MODEL_CHECK) pipeline CLEAR_WAITS_FOR_WRITES "update write to a bank being cleared"
