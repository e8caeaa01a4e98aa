MODEL_RUN := bash model/run_model.sh

.PHONY: model model-counterexamples

model:
	$(MODEL_RUN) pass messages model/tmu_messages.m
	$(MODEL_RUN) pass messages_traffic model/tmu_messages.m CONTINUOUS_TRAFFIC=true
	$(MODEL_RUN) pass pipeline model/tmu_pipeline.m
	$(MODEL_RUN) pass pipeline_firmware model/tmu_pipeline.m FIRMWARE_OPS=true MAX_OPS=4 START_COUNTERS=1

# variants that must fail; one thread keeps the search breadth-first, so the traces are the shortest
# The last one shows the old resume rule starved by traffic over the whole state space, so it needs
# no trace and takes every thread.
model-counterexamples:
	MODEL_THREADS=1 $(MODEL_RUN) fail pipeline_plan_rule model/tmu_pipeline.m HOLD_WILDCARD_USERS=false PENDING_STAGES=0
	MODEL_THREADS=1 $(MODEL_RUN) fail pipeline_wildcard_users model/tmu_pipeline.m HOLD_WILDCARD_USERS=false CHECK_ROWS=false
	MODEL_THREADS=1 $(MODEL_RUN) fail pipeline_stale_count model/tmu_pipeline.m PENDING_STAGES=0 CHECK_ROWS=false
	MODEL_THREADS=1 $(MODEL_RUN) fail pipeline_pending_p1_p2 model/tmu_pipeline.m PENDING_STAGES=2 CHECK_ROWS=false
	MODEL_THREADS=1 $(MODEL_RUN) fail pipeline_firmware_plan_rule model/tmu_pipeline.m FIRMWARE_OPS=true MAX_OPS=4 START_COUNTERS=1 HOLD_WILDCARD_USERS=false PENDING_STAGES=0
	MODEL_THREADS=1 $(MODEL_RUN) fail pipeline_one_history model/tmu_pipeline.m HISTORY=1 MAX_OPS=3
	MODEL_THREADS=1 $(MODEL_RUN) fail messages_sequence_only model/tmu_messages.m RESUME_CHECKS=1
	MODEL_THREADS=1 $(MODEL_RUN) fail messages_no_resume_checks model/tmu_messages.m RESUME_CHECKS=0
	MODEL_THREADS=1 $(MODEL_RUN) fail messages_no_hold model/tmu_messages.m RESUME_HOLD=false CONTINUOUS_TRAFFIC=true
	MODEL_THREADS=1 $(MODEL_RUN) fail messages_replay_overtaken model/tmu_messages.m HOLD_BEHIND_REPLAY=false
	MODEL_THREADS=1 $(MODEL_RUN) fail messages_hold_no_timeout model/tmu_messages.m HOLD_TIMEOUT=false
	$(MODEL_RUN) "unreached:resume accepted with an operation after the probe" messages_no_hold_traffic \
		model/tmu_messages.m RESUME_HOLD=false CONTINUOUS_TRAFFIC=true RESUME_BOUND=false
