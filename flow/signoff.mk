# Bolson-HVX full sign-off run, included by the Makefile

# Cores for each sign-off run, and the memory and cores that the runs, builds
# and checks share; with SIGNOFF_PARALLEL=0 the steps run one at a time
SIGNOFF_JOBS ?= 4
SIGNOFF_MEMORY_GB ?= 43
SIGNOFF_CORES ?= $(shell nproc)
SIGNOFF_PARALLEL ?= 1
SIGNOFF_RECORD ?= 0
SIGNOFF_STEPS ?=
SIGNOFF_DRY ?= 0
SIGNOFF_LOGS ?= build/signoff_run

# Every release from synthesis to GDS, the eight sign-off runs and the
# project's checks on each release's layouts
# The target is phony because the folder signoff/ bears its name. It calls make
# from the script, not through $(MAKE), so that make -n only prints it.
.PHONY: signoff
signoff:
	SIGNOFF_JOBS=$(SIGNOFF_JOBS) SIGNOFF_MEMORY_GB=$(SIGNOFF_MEMORY_GB) SIGNOFF_CORES=$(SIGNOFF_CORES) \
	  SIGNOFF_PARALLEL=$(SIGNOFF_PARALLEL) SIGNOFF_RECORD=$(SIGNOFF_RECORD) SIGNOFF_STEPS='$(SIGNOFF_STEPS)' \
	  SIGNOFF_DRY=$(SIGNOFF_DRY) SIGNOFF_LOGS=$(SIGNOFF_LOGS) bash scripts/signoff_run.sh
