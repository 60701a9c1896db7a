VARIANT ?= base
BUILD := build/rce-$(VARIANT)
THREADS ?= 4

.PHONY: all model

all: place

include tools/tools.mk
include flow/flow.mk

model:
	$(MAKE) -C model/murphi all
