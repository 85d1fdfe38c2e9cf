# Top-level targets: model, unit, bench, flow, signoff
.PHONY: all model unit bench flow signoff clean

all: flow

include model/model.mk
include tb/tb.mk
include flow/flow.mk
include $(wildcard tests/unit/*.mk)
