# placement and routing
OPENROAD_EXE := $(shell command -v laypnr)
PNR_THREADS ?= 4
