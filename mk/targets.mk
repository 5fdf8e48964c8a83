targets_default_goal := $(.DEFAULT_GOAL)

# OWN TARGET CHECKS
# The final databases of both levels and their sign-off reports are judged as they stand and are
# never built here, so a missing one fails the check by name. TARGETS_FLAGS can point the script
# at other databases or reports (python3 scripts/targets.py --help).
TARGETS_FLAGS ?=

.PHONY: targets

targets:
	python3 scripts/targets.py --self-test
	python3 scripts/targets.py $(TARGETS_FLAGS)

.DEFAULT_GOAL := $(targets_default_goal)
