# Top-level targets: model, unit, bench, flow, ci, signoff
.PHONY: all model unit bench flow ci signoff signoff-function clean

all: flow

SIGNOFF_JOBS ?= 8
SIGNOFF_OUT ?= build/signoff

include model/model.mk
include tb/tb.mk
include flow/flow.mk
include flow/views.mk
include flow/checks.mk
include $(wildcard tests/unit/*.mk)

# CHECKS ON EVERY LANDING
ci: model signoff-function flow-ci checks

signoff-function:
	signoff run signoff/imd.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/imd.function

# FULL SIGN-OFF
signoff: flow checks
	signoff run signoff/imd.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/imd

clean:
	rm -rf build/*
