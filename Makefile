# Anglesite-CABAC

.DEFAULT_GOAL := flow

include tools/tools.mk
include tools/checks.mk
include flow/flow.mk

# Testbench
include tools/sim.mk

# Reference model
include model/model.mk

# Sign-off
