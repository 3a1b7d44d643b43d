# Murphi models of the message protocol and the slot pipeline

BUILD ?= ../build/model
THREADS ?= 4
TIME_LIMIT ?= 300
VERIFY = BUILD=$(BUILD) THREADS=$(THREADS) TIME_LIMIT=$(TIME_LIMIT) ./verify.sh

MESSAGE = murphi/prq_message.m
PIPELINE = murphi/prq_pipeline.m

.PHONY: model variants clean

# Check both models as the design stands
model:
	$(VERIFY) prq_message $(MESSAGE) stuck pass
	$(VERIFY) prq_pipeline $(PIPELINE) stuttering pass

# Check that each rejected rule gives its counterexample
variants:
	$(VERIFY) message_marks_by_page $(MESSAGE) stuck "no stale translation" \
	    MARK_BY_PASID=false WALK_ORDER_CHECK=false
	$(VERIFY) message_later_holds $(MESSAGE) stuck "deadlock" \
	    LATER_HOLDS=true WALK_ORDER_CHECK=false
	$(VERIFY) message_strict_walk_order $(MESSAGE) stuck "earlier waiter of its walk" \
	    ORDER_PAST_HELD=false
	$(VERIFY) message_hold_behind_walk $(MESSAGE) stuck pass \
	    ORDER_PAST_HELD=false HOLD_BEHIND_WALK=true
	$(VERIFY) message_device_waits $(MESSAGE) stuck "deadlock" \
	    DEVICE_WAITS=true WALK_ORDER_CHECK=false
	$(VERIFY) pipeline_icpl_same_cycle $(PIPELINE) stuttering "deadlock" \
	    ICPL_CLEARS_NEW_VECTOR=false
	$(VERIFY) pipeline_no_forwarding $(PIPELINE) stuttering "read of undefined value in link_memory" \
	    FORWARD_LINK=false
	$(VERIFY) pipeline_no_rejoin $(PIPELINE) stuttering "exactly one place" \
	    REJOIN=false
	$(VERIFY) pipeline_no_park_forwarding $(PIPELINE) stuttering "read of undefined value in park_oldest" \
	    FORWARD_PARK=false
	$(VERIFY) pipeline_arrival_order $(PIPELINE) stuttering "behind a later arrival" \
	    RECORDS=4 REQUESTS=5 ARRIVAL_ORDER_CHECK=true

clean:
	rm -rf $(BUILD)
