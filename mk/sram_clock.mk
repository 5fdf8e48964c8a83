sram_clock_default_goal := $(.DEFAULT_GOAL)

# SRAM CLOCK CHECK
SRAM_CLOCK_DIR = build/sram_clock_check

.PHONY: sram-clock-check sram-clock-self-test sram-clock-report

sram-clock-check:
	python3 scripts/sram_clock_check.py --out $(SRAM_CLOCK_DIR) --jobs $(THREADS)

sram-clock-self-test:
	python3 scripts/sram_clock_check.py --self-test --out $(SRAM_CLOCK_DIR) --jobs $(THREADS)

# SRAM CLOCK REPORT
# Every SRAM clock pin of the final top with its driver, arrival and slew at SS and FF, and its
# gate's enable slack, read from the final database as it stands. A pin whose driver is not its own
# gate fails it, and the self-test moves one pin past its gate.
sram-clock-report:
	python3 scripts/sram_clock_report.py --self-test --odb $(TOP_DIR)/6_final.odb --spef $(TOP_DIR)/6_final.spef \
	  --tile-dir $(TILE_DIR) --out build/sram_clock_report

.DEFAULT_GOAL := $(sram_clock_default_goal)
