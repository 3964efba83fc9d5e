# Araucaria-APS build and check targets
SHELL := /bin/bash
export TMPDIR := /tmp

.PHONY: all ci bench signoff-early lock model clean

all: ci

include $(wildcard mk/*.mk)

lock:
	signoff lock

clean:
	rm -rf build/*
