# Murphi models of the ordering and replay protocol, run outside CI

MODEL_RUN = MODEL_BUILD=build/model model/run_model.sh

.PHONY: model model-counterexamples

model:
	$(MODEL_RUN) messages_set model/messages.m pass CONFIG=0
	$(MODEL_RUN) messages_reset model/messages.m pass CONFIG=1
	$(MODEL_RUN) messages_contention model/messages.m pass CONFIG=2
	$(MODEL_RUN) pipeline_hints model/pipeline.m pass CONFIG=0
	$(MODEL_RUN) pipeline_contention model/pipeline.m pass CONFIG=1
	$(MODEL_RUN) pipeline_buffer model/pipeline.m pass CONFIG=2

# each run leaves out one rule and must fail
model-counterexamples:
	$(MODEL_RUN) cex_join model/messages.m fail SPEC_JOIN_QUEUED=0
	$(MODEL_RUN) cex_flush model/messages.m fail CONFIG=1 RULE_FLUSH_AT_PORT=0
	$(MODEL_RUN) cex_command model/messages.m fail CONFIG=1 RULE_RESET_AFTER_COMMANDS=0
	$(MODEL_RUN) cex_drain model/messages.m fail CONFIG=1 SPEC_DRAIN=0
	$(MODEL_RUN) cex_unplanned model/messages.m fail CONFIG=1 RULE_PLANNED_RESET=0
	$(MODEL_RUN) cex_gate model/messages.m fail CONFIG=1 RULE_PLANNED_RESET=0 RULE_GATE_IN_DRAIN=0
	$(MODEL_RUN) cex_head model/messages.m fail CONFIG=2 SPEC_HEAD_ONLY=0
	$(MODEL_RUN) cex_refetch model/pipeline.m fail SPEC_REFETCH=0
	$(MODEL_RUN) cex_merge model/pipeline.m fail SPEC_MERGE_ON_EVICT=0
	$(MODEL_RUN) cex_victim model/pipeline.m fail RULE_IN_FLIGHT_NOT_VICTIM=0
	$(MODEL_RUN) cex_pipeline_join model/pipeline.m fail SPEC_JOIN_QUEUED=0
	$(MODEL_RUN) cex_scheduler model/pipeline.m fail CONFIG=2 SPEC_SCHEDULER=0
