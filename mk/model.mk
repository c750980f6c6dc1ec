# MURPHI MODELS OF THE ORDERING PROTOCOL
# Outside CI. Each run has five minutes and four threads.

MODEL_OUT ?= build/model
MODEL_TIMEOUT ?= 300
MODEL_MESSAGES ?= model/murphi/par_messages.m
MODEL_PIPELINE ?= model/murphi/par_pipeline.m
MODEL_RUN := MODEL_TIMEOUT=$(MODEL_TIMEOUT) model/murphi/run_model.sh

MODEL_RUNS := \
  messages_records messages_batches messages_unicast messages_marker_without_credit \
  messages_spurious_free messages_youngest_first messages_offer_behind_end \
  pipeline_batches pipeline_records pipeline_unicast pipeline_deadlock_case \
  pipeline_queue pipeline_queue_deep pipeline_marker_chain pipeline_end_then_prim \
  pipeline_no_credit_check pipeline_strobe_at_header pipeline_space_flags \
  pipeline_space_flags_unicast pipeline_stale_pending pipeline_offer_behind_end \
  pipeline_youngest_first pipeline_end_overtakes pipeline_marker_passed_early \
  pipeline_one_bound_credit pipeline_join_credit_every_read \
  pipeline_unreached_cases

.PHONY: model model-tools model-clean-summary $(addprefix model-,$(MODEL_RUNS))

model: $(addprefix model-,$(MODEL_RUNS))
	@cat $(MODEL_OUT)/summary.txt

model-clean-summary: model-tools
	@mkdir -p $(MODEL_OUT)
	@rm -f $(MODEL_OUT)/summary.txt

# Rumur comes from Debian.
model-tools:
	@command -v rumur > /dev/null || { apt-get update && DEBIAN_FRONTEND=noninteractive apt-get install -y rumur; }

$(addprefix model-,$(MODEL_RUNS)): | model-clean-summary

# message model
model-messages_records:
	$(MODEL_RUN) $(MODEL_OUT) messages_records $(MODEL_MESSAGES) pass BATCHES=1 PACKETS=2 BANKS=1
model-messages_batches:
	$(MODEL_RUN) $(MODEL_OUT) messages_batches $(MODEL_MESSAGES) pass BATCHES=2 PACKETS=1 BANKS=0
model-messages_unicast:
	$(MODEL_RUN) $(MODEL_OUT) messages_unicast $(MODEL_MESSAGES) pass BATCHES=2 PACKETS=3 BANKS=0 UNICAST=1 REACH=1
model-messages_marker_without_credit:
	$(MODEL_RUN) $(MODEL_OUT) messages_marker_without_credit $(MODEL_MESSAGES) \
	  "boundary credit above its maximum" VARIANT=1
model-messages_spurious_free:
	$(MODEL_RUN) $(MODEL_OUT) messages_spurious_free $(MODEL_MESSAGES) \
	  "free slot count above its maximum" VARIANT=2
model-messages_youngest_first:
	$(MODEL_RUN) $(MODEL_OUT) messages_youngest_first $(MODEL_MESSAGES) \
	  "records of a batch out of link order" BATCHES=1 PACKETS=2 VARIANT=3
model-messages_offer_behind_end:
	$(MODEL_RUN) $(MODEL_OUT) messages_offer_behind_end $(MODEL_MESSAGES) \
	  "record read outside its batch's turn" BATCHES=2 PACKETS=1 BANKS=0 VARIANT=4

# pipeline model
model-pipeline_batches:
	$(MODEL_RUN) $(MODEL_OUT) pipeline_batches $(MODEL_PIPELINE) pass BATCHES=2 RECORDS=1
model-pipeline_records:
	$(MODEL_RUN) $(MODEL_OUT) pipeline_records $(MODEL_PIPELINE) pass BATCHES=1 RECORDS=2
model-pipeline_unicast:
	$(MODEL_RUN) $(MODEL_OUT) pipeline_unicast $(MODEL_PIPELINE) pass BATCHES=3 RECORDS=2 WORKLOAD=2
model-pipeline_deadlock_case:
	$(MODEL_RUN) $(MODEL_OUT) pipeline_deadlock_case $(MODEL_PIPELINE) pass BATCHES=3 RECORDS=1 WORKLOAD=1
model-pipeline_queue:
	$(MODEL_RUN) $(MODEL_OUT) pipeline_queue $(MODEL_PIPELINE) pass BATCHES=2 RECORDS=2 WORKLOAD=3 REACH=1
model-pipeline_queue_deep:
	$(MODEL_RUN) $(MODEL_OUT) pipeline_queue_deep $(MODEL_PIPELINE) pass QUEUE=3 BATCHES=2 RECORDS=3 WORKLOAD=4 REACH=2

model-pipeline_marker_chain:
	$(MODEL_RUN) $(MODEL_OUT) pipeline_marker_chain $(MODEL_PIPELINE) pass QUEUE=3 BATCHES=5 RECORDS=1 WORKLOAD=5
model-pipeline_end_then_prim:
	$(MODEL_RUN) $(MODEL_OUT) pipeline_end_then_prim $(MODEL_PIPELINE) pass BATCHES=3 RECORDS=1 WORKLOAD=6

# expected failures: the plan without each of its rules
model-pipeline_no_credit_check:
	$(MODEL_RUN) $(MODEL_OUT) pipeline_no_credit_check $(MODEL_PIPELINE) \
	  "boundary credit below zero" BATCHES=3 RECORDS=1 WORKLOAD=1 VARIANT=1
model-pipeline_strobe_at_header:
	$(MODEL_RUN) $(MODEL_OUT) pipeline_strobe_at_header $(MODEL_PIPELINE) \
	  "batch end strobed before its records left" BATCHES=1 RECORDS=1 VARIANT=2
model-pipeline_space_flags:
	$(MODEL_RUN) $(MODEL_OUT) pipeline_space_flags $(MODEL_PIPELINE) \
	  "boundary queue overflow" BATCHES=3 RECORDS=2 VARIANT=3
model-pipeline_space_flags_unicast:
	$(MODEL_RUN) $(MODEL_OUT) pipeline_space_flags_unicast $(MODEL_PIPELINE) \
	  "region slot overwritten before it is read" BATCHES=3 RECORDS=2 WORKLOAD=2 VARIANT=3
model-pipeline_stale_pending:
	$(MODEL_RUN) $(MODEL_OUT) pipeline_stale_pending $(MODEL_PIPELINE) \
	  "batch end strobed before its records left" BATCHES=1 RECORDS=1 VARIANT=4
model-pipeline_offer_behind_end:
	$(MODEL_RUN) $(MODEL_OUT) pipeline_offer_behind_end $(MODEL_PIPELINE) \
	  "record of a later batch sent before its batch end" BATCHES=2 RECORDS=1 VARIANT=5
model-pipeline_youngest_first:
	$(MODEL_RUN) $(MODEL_OUT) pipeline_youngest_first $(MODEL_PIPELINE) \
	  "records of a batch out of link order" BATCHES=1 RECORDS=2 VARIANT=6
model-pipeline_end_overtakes:
	$(MODEL_RUN) $(MODEL_OUT) pipeline_end_overtakes $(MODEL_PIPELINE) \
	  "batch end strobed before its records left" BATCHES=1 RECORDS=2 VARIANT=7
model-pipeline_marker_passed_early:
	$(MODEL_RUN) $(MODEL_OUT) pipeline_marker_passed_early $(MODEL_PIPELINE) \
	  "record of a later batch sent before its batch end" QUEUE=3 BATCHES=5 RECORDS=1 WORKLOAD=5 VARIANT=8
model-pipeline_one_bound_credit:
	$(MODEL_RUN) $(MODEL_OUT) pipeline_one_bound_credit $(MODEL_PIPELINE) \
	  "boundary credit below zero" BATCHES=3 RECORDS=1 WORKLOAD=6 VARIANT=9
model-pipeline_join_credit_every_read:
	$(MODEL_RUN) $(MODEL_OUT) pipeline_join_credit_every_read $(MODEL_PIPELINE) \
	  deadlock BATCHES=1 RECORDS=1 VARIANT=10

# a case that the traffic cannot reach must fail the run
model-pipeline_unreached_cases:
	$(MODEL_RUN) $(MODEL_OUT) pipeline_unreached_cases $(MODEL_PIPELINE) \
	  "case never reached" BATCHES=2 RECORDS=2 WORKLOAD=2 REACH=1
