# ============================================================================
# model.mk  Reference model tests and Murphi protocol models
# ============================================================================

MODEL_CHECK := sh model/check_model.sh

# The interpreter that has pytest: where python3 is not the distribution's,
# the distribution's pytest sits beside /usr/bin/python3 (.ci/run picks it)
PYTEST_PYTHON ?= python3

.PHONY: model model-test model-messages model-pipeline

model: model-test model-messages model-pipeline

model-test:
	$(PYTEST_PYTHON) -m pytest -q -p no:cacheprovider -m quick model

# ----------------------------------------------------------------------------
# Message model
# ----------------------------------------------------------------------------

# The fault runs change one rule each and must fail on the property named.
model-messages:
	$(MODEL_CHECK) lq_messages messages pass
	$(MODEL_CHECK) lq_messages messages_no_completion_check pass COMPLETION_CHECK=false
	$(MODEL_CHECK) lq_messages messages_rename_tail "ownership" RENAME_TAIL_LITERAL=true
	$(MODEL_CHECK) lq_messages messages_pipes_ignore_squash "ownership" PIPES_IGNORE_SQUASH=true
	$(MODEL_CHECK) lq_messages messages_rob_drops_reports "deadlock" ROB_DROPS_REPORTS=true
	$(MODEL_CHECK) lq_messages messages_arbiter_keeps_record "deadlock" ARBITER_KEEPS_RECORD=true
	$(MODEL_CHECK) lq_messages messages_fill_without_install "coherence\|TSO" L1_FILL_WITHOUT_INSTALL=true
	$(MODEL_CHECK) lq_messages messages_snoop_overtakes "coherence\|TSO" L1_SNOOP_OVERTAKES=true
	$(MODEL_CHECK) lq_messages messages_no_snoop_check "TSO" SNOOP_CHECK=false

# ----------------------------------------------------------------------------
# Pipeline model
# ----------------------------------------------------------------------------

# The deadlock proof runs without evictions to stay inside five minutes.
PIPELINE_LIVENESS := MAX_EVICTIONS=0 CHECK_LIVENESS=true

model-pipeline:
	$(MODEL_CHECK) lq_pipeline pipeline pass
	$(MODEL_CHECK) lq_pipeline pipeline_deadlock pass $(PIPELINE_LIVENESS)
	$(MODEL_CHECK) lq_pipeline pipeline_no_completion_check pass COMPLETION_CHECK=false
	$(MODEL_CHECK) lq_pipeline pipeline_rename_tail "ownership" RENAME_TAIL_LITERAL=true
	$(MODEL_CHECK) lq_pipeline pipeline_pipes_ignore_squash "ownership" PIPES_IGNORE_SQUASH=true
	$(MODEL_CHECK) lq_pipeline pipeline_snoop_overtakes "coherence\|TSO" L1_SNOOP_OVERTAKES=true
	$(MODEL_CHECK) lq_pipeline pipeline_rob_ignores_in_flight "retire" ROB_IGNORES_IN_FLIGHT=true
	$(MODEL_CHECK) lq_pipeline pipeline_flush_unqualified "unexpected message: flush report" FLUSH_OUT_UNQUALIFIED=true
	$(MODEL_CHECK) lq_pipeline pipeline_arbiter_records_killed "deadlock" ARBITER_RECORDS_KILLED=true $(PIPELINE_LIVENESS)
	$(MODEL_CHECK) lq_pipeline pipeline_strict_fence "unexpected message: fence report" ROB_STRICT_FENCE=true
	$(MODEL_CHECK) lq_pipeline pipeline_no_snoop_check "TSO" SNOOP_CHECK=false
