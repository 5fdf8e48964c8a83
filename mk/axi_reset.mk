axi_reset_default_goal := $(.DEFAULT_GOAL)

# AXI ACCESSES AT A CORE RESET
# AXI_RESET_SOURCES names the folder whose rtl/ and sim/ are simulated, so that the bench can also
# be run on another copy of the design.
AXI_RESET_DIR ?= build/axi_reset
AXI_RESET_SOURCES ?= .
AXI_RESET_RTL = $(AXI_RESET_SOURCES)/rtl/ola_pkg.sv \
  $(filter-out %/ola_pkg.sv,$(sort $(wildcard $(AXI_RESET_SOURCES)/rtl/*.sv)))
AXI_RESET_MODELS = $(addprefix $(AXI_RESET_SOURCES)/sim/,fakeram_32x46.sv fakeram7_256x256.sv fakeram_256x64.sv \
  fakeregfile_128x64.sv ICGx1_ASAP7_75t_L.v ICGx4_ASAP7_75t_L.v)

.PHONY: axi-reset-sim axi-reset-self-test

# The bench reads the staging words and RAM contents by hierarchical name, so the design is kept
# public (--public-flat-rw). Verilator's own lines after $finish start with "- " and are skipped
# when the verdict is read.
axi-reset-sim:
	mkdir -p $(AXI_RESET_DIR)
	verilator --binary --timing -j 4 --timescale 1ns/1ps --public-flat-rw \
	  --top-module ola_axi_reset_tb --Mdir $(AXI_RESET_DIR)/obj -o ola_axi_reset_tb \
	  $(AXI_RESET_RTL) $(AXI_RESET_MODELS) tb/ola_axi_reset_tb.sv > $(AXI_RESET_DIR)/build.log 2>&1 \
	  || { tail -n 30 $(AXI_RESET_DIR)/build.log; exit 1; }
	$(AXI_RESET_DIR)/obj/ola_axi_reset_tb +verilator+quiet > $(AXI_RESET_DIR)/run.log 2>&1; cat $(AXI_RESET_DIR)/run.log
	grep -v '^- ' $(AXI_RESET_DIR)/run.log | tail -n 1 | grep -qx 'AXI RESET PASS'

# The self-test gives the AXI slave the feeder's own reset flag again, a cycle late, in a copy of
# the sources, and the bench must fail there.
AXI_RESET_BAD = build/axi_reset_bad
axi-reset-self-test:
	rm -rf $(AXI_RESET_BAD)
	mkdir -p $(AXI_RESET_BAD)/source
	cp -r rtl sim $(AXI_RESET_BAD)/source/
	patch -d $(AXI_RESET_BAD)/source -p1 < tests/cases/axi_reset/late_flag.patch
	! $(MAKE) --no-print-directory axi-reset-sim AXI_RESET_DIR=$(AXI_RESET_BAD) AXI_RESET_SOURCES=$(AXI_RESET_BAD)/source \
	  > $(AXI_RESET_BAD)/make.log 2>&1
	grep -q '^AXI RESET FAIL' $(AXI_RESET_BAD)/run.log
	grep -c 'FAIL' $(AXI_RESET_BAD)/run.log
	@echo "AXI RESET SELF-TEST PASS"

.DEFAULT_GOAL := $(axi_reset_default_goal)
