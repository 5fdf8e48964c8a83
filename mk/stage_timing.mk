stage_timing_default_goal := $(.DEFAULT_GOAL)

# STAGE TIMING AGAINST SIGN-OFF
# The final stage of each level times its database as sign-off does, and each of its figures must
# lie within 2 ps of sign-off's on the same database. The databases and reports are judged as they
# stand, so a missing one fails the check by name.
.PHONY: stage-timing-check
stage-timing-check:
	python3 scripts/stage_timing_check.py --self-test \
	  --level ola_tile $(TILE_DIR)/6_final.odb $(TILE_DIR)/reports/6_final_signoff_timing.txt build/signoff_tile/report.json \
	  --level ola_top $(TOP_DIR)/6_final.odb $(TOP_DIR)/reports/6_final_signoff_timing.txt build/signoff_top/report.json

.DEFAULT_GOAL := $(stage_timing_default_goal)
