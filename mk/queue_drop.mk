queue_drop_default_goal := $(.DEFAULT_GOAL)

# QUEUE DROP AT AN AXI RESET
# QUEUE_DROP_SOURCES names the folder whose rtl/ and sim/ are simulated, so that the bench can also
# be run on another copy of the design.
QUEUE_DROP_DIR ?= build/queue_drop
QUEUE_DROP_SOURCES ?= .
QUEUE_DROP_RTL = $(QUEUE_DROP_SOURCES)/rtl/ola_pkg.sv \
  $(filter-out %/ola_pkg.sv,$(sort $(wildcard $(QUEUE_DROP_SOURCES)/rtl/*.sv)))
QUEUE_DROP_MODELS = $(addprefix $(QUEUE_DROP_SOURCES)/sim/,fakeram_32x46.sv fakeram7_256x256.sv fakeram_256x64.sv \
  fakeregfile_128x64.sv ICGx1_ASAP7_75t_L.v ICGx4_ASAP7_75t_L.v)

.PHONY: queue-drop-sim queue-drop-self-test

queue-drop-sim:
	mkdir -p $(QUEUE_DROP_DIR)
	verilator --binary --timing -j 4 --timescale 1ns/1ps \
	  --top-module ola_queue_drop_tb --Mdir $(QUEUE_DROP_DIR)/obj -o ola_queue_drop_tb \
	  $(QUEUE_DROP_RTL) $(QUEUE_DROP_MODELS) tb/ola_queue_drop_tb.sv > $(QUEUE_DROP_DIR)/build.log 2>&1 \
	  || { tail -n 30 $(QUEUE_DROP_DIR)/build.log; exit 1; }
	$(QUEUE_DROP_DIR)/obj/ola_queue_drop_tb +verilator+quiet > $(QUEUE_DROP_DIR)/run.log 2>&1; cat $(QUEUE_DROP_DIR)/run.log
	grep -v '^- ' $(QUEUE_DROP_DIR)/run.log | tail -n 1 | grep -qx 'QUEUE DROP PASS'

# The self-test lets the feeder take every load_done again, the stale one included, in a copy of the
# sources, and the bench must fail there.
QUEUE_DROP_BAD = build/queue_drop_bad
queue-drop-self-test:
	rm -rf $(QUEUE_DROP_BAD)
	mkdir -p $(QUEUE_DROP_BAD)/source
	cp -r rtl sim $(QUEUE_DROP_BAD)/source/
	patch -d $(QUEUE_DROP_BAD)/source -p1 < tests/cases/queue_drop/no_cancel.patch
	! $(MAKE) --no-print-directory queue-drop-sim QUEUE_DROP_DIR=$(QUEUE_DROP_BAD) \
	  QUEUE_DROP_SOURCES=$(QUEUE_DROP_BAD)/source > $(QUEUE_DROP_BAD)/make.log 2>&1
	grep -q '^QUEUE DROP FAIL' $(QUEUE_DROP_BAD)/run.log
	grep -c 'FAIL' $(QUEUE_DROP_BAD)/run.log
	@echo "QUEUE DROP SELF-TEST PASS"

.DEFAULT_GOAL := $(queue_drop_default_goal)
