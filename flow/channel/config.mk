PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)

export DESIGN_NAME = actsched_channel
export DESIGN_NICKNAME = channel
export PLATFORM = asap7

include $(PROJECT_ROOT)/flow/channel/synth.mk
include $(PROJECT_ROOT)/flow/channel/floorplan.mk
include $(PROJECT_ROOT)/flow/channel/place.mk
include $(PROJECT_ROOT)/flow/channel/cts.mk
