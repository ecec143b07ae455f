THREADS ?= 4

include tools/tools.mk
include flow/flow.mk

ci: ci-flow

.PHONY: ci
