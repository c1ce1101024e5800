# Magnesite-WCE build
# Each area of the flow keeps its rules in its own fragment.

.PHONY: all model bench lint synth place signoff ci clean

all: place

include flow/wce_link.mk
include flow/wce_top.mk
include model/model.mk
include tb/bench.mk
