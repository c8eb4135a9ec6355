MODEL_OUT := build/model

message_traffic := INPUTS=2 PRIORITIES=2 SHARED=1 COLUMN=2 THRESHOLD=0 RESERVATION=true \
  SENDER_RESET=false VIOLATIONS=false LIMIT_WRITES=false CREDITS_HELD=false START_RULE=true \
  TERMINATOR_SLOT=false TERMINATOR_ANY_SLOT=false
message_reset := INPUTS=1 PRIORITIES=2 SHARED=1 COLUMN=2 CAPACITY=3 THRESHOLD=0 RESERVATION=true \
  SENDER_RESET=true VIOLATIONS=true LIMIT_WRITES=true CREDITS_HELD=true OPEN_PACKET_RULE=true EGRESS_HOLD=true \
  START_RULE=true

pipeline_rules := CAPACITY=4 CLASSES=3 FREE_BYPASS=true PENDING_GRANT=true WAITING_LEAVES_PICK=true PICK_COUNTED=true

model_runs := \
  message_shared_class message_two_classes message_reset_shared_class message_reset_two_classes \
  pipeline \
  message_no_open_packet_rule message_no_egress_hold message_short_column message_terminator_slot \
  message_terminator_any_slot message_no_start_rule \
  pipeline_no_bypass pipeline_charge_at_write pipeline_picked_still_waiting pipeline_pick_not_counted

.PHONY: model
model: $(addprefix $(MODEL_OUT)/,$(addsuffix .ok,$(model_runs)))

$(addprefix $(MODEL_OUT)/,$(addsuffix .ok,$(filter message_%,$(model_runs)))): model/message.m model/check.sh
$(addprefix $(MODEL_OUT)/,$(addsuffix .ok,$(filter pipeline%,$(model_runs)))): model/pipeline.m model/check.sh

# passing runs
$(MODEL_OUT)/message_shared_class.ok:
	model/check.sh model/message.m $(basename $@) pass $(message_traffic) \
	  CLASSES=1 CAPACITY=3 OPEN_PACKET_RULE=true EGRESS_HOLD=true

$(MODEL_OUT)/message_two_classes.ok:
	model/check.sh model/message.m $(basename $@) pass $(message_traffic) \
	  CLASSES=2 CAPACITY=2 OPEN_PACKET_RULE=true EGRESS_HOLD=true

$(MODEL_OUT)/message_reset_shared_class.ok:
	model/check.sh model/message.m $(basename $@) pass $(message_reset) \
	  CLASSES=1 TERMINATOR_SLOT=false TERMINATOR_ANY_SLOT=false

$(MODEL_OUT)/message_reset_two_classes.ok:
	model/check.sh model/message.m $(basename $@) pass $(message_reset) \
	  CLASSES=2 TERMINATOR_SLOT=false TERMINATOR_ANY_SLOT=false

$(MODEL_OUT)/pipeline.ok:
	model/check.sh model/pipeline.m $(basename $@) pass \
	  $(pipeline_rules)

# each of these removes one rule and must give its counterexample
$(MODEL_OUT)/message_no_open_packet_rule.ok:
	model/check.sh model/message.m $(basename $@) "interleaved packets in one class" $(message_traffic) \
	  CLASSES=1 CAPACITY=3 OPEN_PACKET_RULE=false EGRESS_HOLD=true

$(MODEL_OUT)/message_no_egress_hold.ok:
	model/check.sh model/message.m $(basename $@) "interleaved packets in one class" $(message_traffic) \
	  CLASSES=2 CAPACITY=2 OPEN_PACKET_RULE=true EGRESS_HOLD=false

$(MODEL_OUT)/message_short_column.ok:
	model/check.sh model/message.m $(basename $@) "deadlock" $(filter-out COLUMN=%,$(message_traffic)) \
	  COLUMN=1 CLASSES=1 CAPACITY=3 OPEN_PACKET_RULE=true EGRESS_HOLD=true

$(MODEL_OUT)/message_terminator_slot.ok:
	model/check.sh model/message.m $(basename $@) "deadlock" $(message_reset) \
	  CLASSES=1 TERMINATOR_SLOT=true TERMINATOR_ANY_SLOT=false

$(MODEL_OUT)/message_terminator_any_slot.ok:
	model/check.sh model/message.m $(basename $@) "slots within the port" $(message_reset) \
	  CLASSES=1 TERMINATOR_SLOT=true TERMINATOR_ANY_SLOT=true

$(MODEL_OUT)/message_no_start_rule.ok:
	model/check.sh model/message.m $(basename $@) "port waits on a packet that was passed over" \
	  $(filter-out START_RULE=%,$(message_traffic)) CLASSES=1 CAPACITY=3 OPEN_PACKET_RULE=true EGRESS_HOLD=true \
	  START_RULE=false

$(MODEL_OUT)/pipeline_no_bypass.ok:
	model/check.sh model/pipeline.m $(basename $@) "grant of a cell in use" \
	  $(filter-out FREE_BYPASS=%,$(pipeline_rules)) FREE_BYPASS=false

$(MODEL_OUT)/pipeline_charge_at_write.ok:
	model/check.sh model/pipeline.m $(basename $@) "grant with no free cell" \
	  $(filter-out PENDING_GRANT=%,$(pipeline_rules)) PENDING_GRANT=false

$(MODEL_OUT)/pipeline_picked_still_waiting.ok:
	model/check.sh model/pipeline.m $(basename $@) "pick of an empty class" \
	  $(filter-out WAITING_LEAVES_PICK=%,$(pipeline_rules)) WAITING_LEAVES_PICK=false

$(MODEL_OUT)/pipeline_pick_not_counted.ok:
	model/check.sh model/pipeline.m $(basename $@) "ready flag on a class whose oldest packet is not whole" \
	  $(filter-out PICK_COUNTED=%,$(pipeline_rules)) PICK_COUNTED=false
