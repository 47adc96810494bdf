# Bolson-HVX full sign-off run, included by the Makefile

# Cores for each sign-off run; the four runs go side by side unless SIGNOFF_PARALLEL=0
SIGNOFF_JOBS ?= 4
SIGNOFF_PARALLEL ?= 1
SIGNOFF_RECORD ?= 0
SIGNOFF_STEPS ?=
SIGNOFF_DRY ?= 0
SIGNOFF_LOGS ?= build/signoff_run

# Both levels from synthesis to GDS and the ECO on them, the four sign-off runs
# and the project's checks
# The target is phony because the folder signoff/ bears its name. It calls make
# from the script, not through $(MAKE), so that make -n only prints it.
.PHONY: signoff
signoff:
	SIGNOFF_JOBS=$(SIGNOFF_JOBS) SIGNOFF_PARALLEL=$(SIGNOFF_PARALLEL) SIGNOFF_RECORD=$(SIGNOFF_RECORD) SIGNOFF_STEPS='$(SIGNOFF_STEPS)' \
	  SIGNOFF_DRY=$(SIGNOFF_DRY) SIGNOFF_LOGS=$(SIGNOFF_LOGS) bash scripts/signoff_run.sh
