MODEL_OUT := build/models
MODEL_RUN := model/run_murphi.sh

.PHONY: model model-tools model-throughput model-protocol model-lane model-faults

model: model-throughput model-protocol model-lane

model-tools:
	command -v rumur > /dev/null || apt-get install -y rumur || (apt-get update && apt-get install -y rumur)
	command -v cc > /dev/null || apt-get install -y gcc

# THROUGHPUT
model-throughput:
	mkdir -p $(MODEL_OUT)
	timeout 300 python3 model/throughput.py --jobs 4 --output $(MODEL_OUT)/throughput.txt

# MESSAGE PROTOCOL, AT TWO SIZES
model-protocol: model-tools
	$(MODEL_RUN) model/protocol.m protocol_request
	$(MODEL_RUN) model/protocol.m protocol_response REQ_CREDITS=1 ENTRIES=2 RSP_CREDITS=2

# LANE PIPELINE
model-lane: model-tools
	$(MODEL_RUN) model/lane.m lane

# SEEDED FAULTS, EACH MUST BE FOUND
model-faults: model-tools
	$(MODEL_RUN) --expect-error model/protocol.m fault_early_credits EARLY_CREDITS=true
	$(MODEL_RUN) --expect-error model/protocol.m fault_early_bank_credits EARLY_BANK_CREDITS=true
	$(MODEL_RUN) --expect-error model/protocol.m fault_done_as_level REQ_CREDITS=1 ENTRIES=2 \
	    RSP_CREDITS=2 DONE_AS_LEVEL=true
	$(MODEL_RUN) --expect-error model/protocol.m fault_second_unchecked SECOND_UNCHECKED=true
	$(MODEL_RUN) --expect-error model/protocol.m fault_credit_at_capture CREDIT_AT_CAPTURE=true
	$(MODEL_RUN) --expect-error model/protocol.m fault_grant_needs_two GRANT_NEEDS_TWO=true
	$(MODEL_RUN) --expect-error model/lane.m fault_no_forward_3 NO_FORWARD_3=true
	$(MODEL_RUN) --expect-error model/lane.m fault_oldest_first OLDEST_FIRST=true
	$(MODEL_RUN) --expect-error model/lane.m fault_gate_without_l3 GATE_WITHOUT_L3=true
	$(MODEL_RUN) --expect-error model/lane.m fault_forward_any_word FORWARD_ANY_WORD=true
	$(MODEL_RUN) --expect-error model/lane.m fault_column_waits_full COLUMN_WAITS_FULL=true
	timeout 300 python3 model/throughput.py --window 5000 --response-credits 4 \
	    --output $(MODEL_OUT)/fault_response_credits.txt; test $$? -eq 1
	timeout 300 python3 model/throughput.py --window 5000 --allocator unordered \
	    --output $(MODEL_OUT)/fault_unordered.txt; test $$? -eq 1
