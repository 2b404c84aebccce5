# Murphi model checks

BUILD := $(abspath ../../build/murphi)
CHECK := bash ./check_model.sh $(BUILD)
CHECK_ONE := MODEL_THREADS=1 $(CHECK)

.PHONY: all context bank bank-spread negative \
  negative-context negative-bank

all: context bank bank-spread

context:
	$(CHECK) context context.m pass

bank:
	$(CHECK) bank bank.m pass

bank-spread:
	$(CHECK) bank-spread bank.m pass SHARED_BANK=0

# Each run breaks one rule and must end in the named error.
negative: negative-context negative-bank

negative-context:
	$(CHECK_ONE) context-close context.m "job applied out of arrival order" CLOSE_ON_EARLIER_TYPE=0
	$(CHECK_ONE) context-swap context.m "job applied out of arrival order" SWAP_WHEN_READ_OUT=0
	$(CHECK_ONE) context-reset context.m "job applied out of arrival order" RESET_INIT_FIRST=0
	$(CHECK_ONE) context-configure context.m "update runs with a k other than its configure's" CONFIGURE_IN_ORDER=0
	$(CHECK_ONE) context-credit context.m "dispatch into a full shadow set" CREDIT_CHECK=0
	$(CHECK_ONE) context-taken context.m "disp_taken without a dispatch" TAKEN_AT_DONE=1
	$(CHECK_ONE) context-update context.m "context in at most one engine or the readout" UPDATE_WAITS_FOR_DONE=0
	$(CHECK_ONE) context-solve context.m "solve reads other than exactly the updates" SOLVE_WAITS_FOR_DONE=0
	$(CHECK_ONE) context-done context.m "update reads a factor other than the previous job's" DONE_AT_LAST_READ=1 DONE_AT_LAST_WRITE=0 SEND_SOLVES=0
	$(CHECK_ONE) context-done-twice context.m "done_valid for a context that is not busy" DONE_AT_LAST_READ=1
	$(CHECK_ONE) context-release context.m "solve release for a context that is not busy" SOLVE_RELEASE_AT_START=1
	$(CHECK_ONE) context-deadlock context.m "deadlock" INIT_SETS_READY=0
	$(CHECK) context-liveness context.m "liveness property" INIT_SETS_READY=0 --no-deadlock

negative-bank:
	$(CHECK_ONE) bank-steal bank.m "two reads on one bank port in one cycle" STEAL_AHEAD=1
	$(CHECK_ONE) bank-init bank.m "two writes on one bank port in one cycle" INIT_HOLDS_BANK=0
	$(CHECK_ONE) bank-slot bank.m "request outside the engine's own slot" SLOT_LEAD=0
	$(CHECK_ONE) bank-offset bank.m "request outside the engine's own slot" WRITE_OFFSET=19
	$(CHECK_ONE) bank-latency bank.m "read latency other than six cycles" READOUT_RETURN_REGISTER=0
	$(CHECK_ONE) bank-ready bank.m "read of a word never written" CLAIM_CHECKS_READY=0
	$(CHECK_ONE) bank-done bank.m "read missed the last completed job's write" DONE_LEAD=20 START_READY=1
	$(CHECK_ONE) bank-collision bank.m "read and write of one address in one cycle" DONE_LEAD=8 START_READY=1
	$(CHECK_ONE) bank-stall bank.m "busy context makes no progress" INIT_DONE=0
	$(CHECK_ONE) bank-owner bank.m "context in at most one engine or the readout" CLAIM_CHECKS_BUSY=0
