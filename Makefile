THREADS ?= 4
TAPS ?=

OPENROAD = openroad -no_init -no_splash -exit -threads $(THREADS)
YOSYS = yosys -q

# SOURCES
PACKAGE = rtl/ola_pkg.sv
TILE_RTL = rtl/ola_clock_gate.sv $(sort $(wildcard rtl/ola_tile*.sv))
TOP_RTL = $(filter-out $(PACKAGE),$(sort $(wildcard rtl/*.sv)))

# A TAPS trial synthesizes a copy of the package with that value in a build folder of its own.
ifeq ($(TAPS),)
TILE_DIR = build/ola_tile
TILE_PACKAGE = $(PACKAGE)
else
TILE_DIR = build/ola_tile_taps$(TAPS)
TILE_PACKAGE = $(TILE_DIR)/ola_pkg.sv
endif
TOP_DIR = build/ola_top

include $(wildcard mk/*.mk)

.PHONY: tile-synth tile-floorplan tile-place tile-views top-synth top-floorplan top-place \
	check-floorplan early-tile early-top clean-tile clean-top tile-gate top-gate gate-self-test \
	tile-picture top-picture top-congestion ci $(CI_STEPS)

# A sign-off step passes on SIGNOFF PASS alone: SIGNOFF OPEN, with failed items on the pending
# list, also exits 0, but is not a sign-off.
signoff_pass = tail -n 1 $(1) | grep -q '^SIGNOFF PASS ' || { echo "$(1): the verdict is not SIGNOFF PASS"; exit 1; }

# TILE
tile-synth: $(TILE_DIR)/1_synth.v
tile-floorplan: $(TILE_DIR)/2_floorplan.odb
tile-place: $(TILE_DIR)/3_4_detail.odb
tile-views: $(TILE_DIR)/ola_tile.lef $(TILE_DIR)/ola_tile_slow.lib $(TILE_DIR)/ola_tile_typical.lib \
	$(TILE_DIR)/ola_tile_fast.lib

build/ola_tile_taps%/ola_pkg.sv: $(PACKAGE)
	mkdir -p $(@D)
	sed -E 's/(localparam int TAPS = )[0-9]+;/\1$*;/' $< > $@

$(TILE_DIR)/1_synth.v: $(TILE_PACKAGE) $(TILE_RTL) flow/common/synth.tcl flow/common/platform.tcl
	mkdir -p $(@D)/logs
	DESIGN=ola_tile OUT_DIR=$(@D) PERIOD=889 \
	RTL_FILES="$(TILE_PACKAGE) $(TILE_RTL)" \
	$(YOSYS) -l $(@D)/logs/1_synth.log -c flow/common/synth.tcl

$(TILE_DIR)/2_floorplan.odb: $(TILE_DIR)/1_synth.v flow/ola_tile/floorplan.tcl flow/ola_tile/setup.tcl \
		flow/ola_tile/pdn.tcl flow/common/setup.tcl flow/common/scan.tcl flow/common/pins.tcl constraints/ola_tile.sdc
	DESIGN=ola_tile BUILD_DIR=$(@D) THREADS=$(THREADS) \
	$(OPENROAD) flow/ola_tile/floorplan.tcl > $(@D)/logs/2_floorplan.log 2>&1

$(TILE_DIR)/3_1_slices.odb: $(TILE_DIR)/2_floorplan.odb flow/ola_tile/slices.tcl
	DESIGN=ola_tile BUILD_DIR=$(@D) THREADS=$(THREADS) \
	$(OPENROAD) flow/ola_tile/slices.tcl > $(@D)/logs/3_1_slices.log 2>&1

$(TILE_DIR)/3_2_global.odb: $(TILE_DIR)/3_1_slices.odb flow/common/place.tcl flow/ola_tile/setup.tcl \
		flow/ola_tile/scan_chains.tcl constraints/ola_tile.sdc
	DESIGN=ola_tile BUILD_DIR=$(@D) THREADS=$(THREADS) STAGE=global START=3_1_slices \
	$(OPENROAD) flow/common/place.tcl > $(@D)/logs/3_2_global.log 2>&1

$(TILE_DIR)/3_3_repair.odb: $(TILE_DIR)/3_2_global.odb flow/common/place.tcl
	DESIGN=ola_tile BUILD_DIR=$(@D) THREADS=$(THREADS) STAGE=repair \
	$(OPENROAD) flow/common/place.tcl > $(@D)/logs/3_3_repair.log 2>&1

$(TILE_DIR)/3_4_detail.odb: $(TILE_DIR)/3_3_repair.odb flow/common/report.tcl
	DESIGN=ola_tile BUILD_DIR=$(@D) THREADS=$(THREADS) STAGE=detail \
	$(OPENROAD) flow/common/place.tcl > $(@D)/logs/3_4_detail.log 2>&1
	DESIGN=ola_tile BUILD_DIR=$(@D) THREADS=$(THREADS) \
	$(OPENROAD) flow/ola_tile/slice_report.tcl > $(@D)/logs/3_4_slice_report.log 2>&1

# The top is built on the routed tile's views, written one session a corner without input drivers.
# TILE_VIEWS=placed writes them from the placed tile instead, to start the top early.
TILE_VIEWS ?= routed
ifeq ($(TILE_VIEWS),placed)
$(TILE_DIR)/ola_tile_%.lib: $(TILE_DIR)/3_4_detail.odb flow/common/views.tcl flow/common/model.tcl scripts/fold_derates.py
	DESIGN=ola_tile BUILD_DIR=$(TILE_DIR) THREADS=$(THREADS) CORNERS=$* VIEW_STAGE=3_4_detail \
	OLA_NO_DRIVERS=1 $(OPENROAD) flow/common/views.tcl > $(TILE_DIR)/logs/views_$*.log 2>&1
else
$(TILE_DIR)/ola_tile_%.lib: $(TILE_DIR)/6_final.odb flow/common/views.tcl flow/common/model.tcl scripts/fold_derates.py
	DESIGN=ola_tile BUILD_DIR=$(TILE_DIR) THREADS=$(THREADS) CORNERS=$* VIEW_STAGE=6_final VIEW_ROUTED=1 \
	OLA_NO_DRIVERS=1 $(OPENROAD) flow/common/views.tcl > $(TILE_DIR)/logs/views_$*.log 2>&1
endif

$(TILE_DIR)/ola_tile.lef: $(TILE_DIR)/ola_tile_slow.lib

# TOP
top-synth: $(TOP_DIR)/1_synth.v
top-floorplan: $(TOP_DIR)/2_floorplan.odb
top-place: $(TOP_DIR)/3_4_detail.odb

$(TOP_DIR)/1_synth.v: $(PACKAGE) $(TOP_RTL) flow/common/synth.tcl flow/common/platform.tcl
	mkdir -p $(@D)/logs
	DESIGN=ola_top OUT_DIR=$(@D) PERIOD=889 BLACKBOX=ola_tile \
	RTL_FILES="$(PACKAGE) $(TOP_RTL)" \
	$(YOSYS) -l $(@D)/logs/1_synth.log -c flow/common/synth.tcl

$(TOP_DIR)/2_floorplan.odb: $(TOP_DIR)/1_synth.v build/ola_tile/ola_tile.lef build/ola_tile/ola_tile_slow.lib \
		build/ola_tile/ola_tile_fast.lib flow/ola_top/floorplan.tcl flow/ola_top/setup.tcl \
		flow/ola_top/pdn.tcl flow/common/setup.tcl flow/common/scan.tcl flow/common/pins.tcl constraints/ola_top.sdc
	DESIGN=ola_top BUILD_DIR=$(@D) THREADS=$(THREADS) TILE_DIR=build/ola_tile \
	$(OPENROAD) flow/ola_top/floorplan.tcl > $(@D)/logs/2_floorplan.log 2>&1

$(TOP_DIR)/3_2_global.odb: $(TOP_DIR)/2_floorplan.odb flow/common/place.tcl flow/ola_top/setup.tcl \
		flow/ola_top/scan_chains.tcl constraints/ola_top.sdc
	DESIGN=ola_top BUILD_DIR=$(@D) THREADS=$(THREADS) STAGE=global START=2_floorplan TILE_DIR=build/ola_tile \
	$(OPENROAD) flow/common/place.tcl > $(@D)/logs/3_2_global.log 2>&1

$(TOP_DIR)/3_3_repair.odb: $(TOP_DIR)/3_2_global.odb flow/common/place.tcl
	DESIGN=ola_top BUILD_DIR=$(@D) THREADS=$(THREADS) STAGE=repair TILE_DIR=build/ola_tile \
	$(OPENROAD) flow/common/place.tcl > $(@D)/logs/3_3_repair.log 2>&1

$(TOP_DIR)/3_4_detail.odb: $(TOP_DIR)/3_3_repair.odb flow/common/report.tcl
	DESIGN=ola_top BUILD_DIR=$(@D) THREADS=$(THREADS) STAGE=detail TILE_DIR=build/ola_tile \
	$(OPENROAD) flow/common/place.tcl > $(@D)/logs/3_4_detail.log 2>&1

# CHECKS
check-floorplan:
	python3 scripts/check_floorplan.py --self-test
	python3 scripts/check_floorplan.py ola_tile build/ola_tile/3_4_detail.odb
	if [ -f $(TOP_DIR)/3_4_detail.odb ]; then python3 scripts/check_floorplan.py ola_top $(TOP_DIR)/3_4_detail.odb; fi

early-tile: build/ola_tile/3_4_detail.odb
	signoff run signoff/ola_tile.toml --early build/ola_tile/3_4_detail.odb

early-top: $(TOP_DIR)/3_4_detail.odb
	signoff run signoff/ola_top.toml --early $(TOP_DIR)/3_4_detail.odb

clean-tile:
	rm -rf $(TILE_DIR)

clean-top:
	rm -rf $(TOP_DIR)

# GATE
# The placed database before legalization, held to its SDC in the functional mode. The top is gated
# outside CI, on the placed top that exists, and is placed first only if there is none.
CI_DIR = build/ci
GATE = CORNERS=slow SIGNOFF_MODE=func BUILD_DIR=$(CI_DIR)/gate TILE_DIR=build/ola_tile $(OPENROAD) flow/common/gate.tcl
GATE_SHOW = grep -E '^(gate:|GATE)'

tile-gate: $(TILE_DIR)/3_2_global.odb flow/common/gate.tcl
	mkdir -p $(CI_DIR)/gate
	DESIGN=ola_tile GATE_ODB=$< $(GATE) > $(CI_DIR)/gate/ola_tile.log 2>&1; \
	status=$$?; $(GATE_SHOW) $(CI_DIR)/gate/ola_tile.log; exit $$status

top-gate:
	[ -f $(TOP_DIR)/3_2_global.odb ] || $(MAKE) $(TOP_DIR)/3_2_global.odb
	mkdir -p $(CI_DIR)/gate
	DESIGN=ola_top GATE_ODB=$(TOP_DIR)/3_2_global.odb $(GATE) > $(CI_DIR)/gate/ola_top.log 2>&1; \
	status=$$?; $(GATE_SHOW) $(CI_DIR)/gate/ola_top.log; exit $$status

# Each broken input must fail the gate with its own message and in its own check alone, and the
# clean copy must pass. The copies start from the tile's placed database with its supplies connected
# again, so that a fault of the flow itself doesn't mask them.
GATE_TEST = $(CI_DIR)/gate_test
GATE_CASES = tests/cases/ci_gate

gate-self-test: $(TILE_DIR)/3_2_global.odb flow/common/gate.tcl $(wildcard $(GATE_CASES)/*)
	rm -rf $(GATE_TEST)
	mkdir -p $(GATE_TEST)
	BASE_ODB=$< OUT_DIR=$(GATE_TEST) $(OPENROAD) $(GATE_CASES)/make_databases.tcl > $(GATE_TEST)/make_databases.log 2>&1
	sed '/set_output_delay.*term_/d' constraints/ola_tile.sdc > $(GATE_TEST)/no_term_delay.sdc
	! cmp -s constraints/ola_tile.sdc $(GATE_TEST)/no_term_delay.sdc
	scripts/gate_case.sh clean $(GATE_TEST)/clean.odb constraints/ola_tile.sdc
	scripts/gate_case.sh missing_port $(GATE_TEST)/clean.odb "constraints/ola_tile.sdc $(GATE_CASES)/missing_port.sdc" \
	  constraints "port 'col_enable' not found"
	scripts/gate_case.sh empty_filter $(GATE_TEST)/clean.odb "constraints/ola_tile.sdc $(GATE_CASES)/empty_filter.sdc" \
	  constraints "col_data* matches nothing"
	scripts/gate_case.sh no_term_delay $(GATE_TEST)/clean.odb $(GATE_TEST)/no_term_delay.sdc \
	  timing "unconstrained endpoints. term_data"
	scripts/gate_case.sh supply $(GATE_TEST)/supply.odb constraints/ola_tile.sdc supply "$$(cat $(GATE_TEST)/supply.expect)"
	scripts/gate_case.sh macro $(GATE_TEST)/macro.odb constraints/ola_tile.sdc macro "ci_gate_macro at"
	@echo "GATE SELF-TEST PASS"

# PICTURES
# A small PNG of each placed level for the README, drawn by KLayout from a DEF of the database. The
# level is placed first only if it has no placed database yet.
PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)

tile-picture:
	[ -f $(TILE_DIR)/3_4_detail.odb ] || $(MAKE) $(TILE_DIR)/3_4_detail.odb
	$(PICTURE_PYTHON) scripts/layout_picture.py $(TILE_DIR)/3_4_detail.odb $(TILE_DIR)/layout.png

top-picture:
	[ -f $(TOP_DIR)/3_4_detail.odb ] || $(MAKE) top-place
	$(PICTURE_PYTHON) scripts/layout_picture.py $(TOP_DIR)/3_4_detail.odb $(TOP_DIR)/layout.png \
	  --lef build/ola_tile/ola_tile.lef

# The global router's congestion map of the top's final global route. OpenROAD fills its heat maps
# only in the GUI, so the dump runs under xvfb-run (Debian package xvfb).
top-congestion: $(TOP_DIR)/5_1_grt.odb flow/common/congestion.tcl scripts/congestion_picture.py
	DESIGN=ola_top BUILD_DIR=$(TOP_DIR) THREADS=$(THREADS) MAP_CSV=$(TOP_DIR)/reports/congestion.csv \
	  MAP_MACROS=$(TOP_DIR)/reports/congestion_macros.txt \
	  xvfb-run -a openroad -gui -no_init -no_splash -threads $(THREADS) flow/common/congestion.tcl \
	  > $(TOP_DIR)/logs/5_1_congestion_map.log 2>&1
	python3 scripts/congestion_picture.py $(TOP_DIR)/reports/congestion.csv \
	  $(TOP_DIR)/reports/congestion_macros.txt $(TOP_DIR)/congestion.png --scale 3

# CONTINUOUS INTEGRATION
# Two lanes run side by side, each a series of steps in its own make: the function checks with
# 8 threads, and the model, flow and constraint checks with 4. Every step runs, and the run fails if
# any of them failed. Coverage is checked from the RTL freeze on. MUTANTS= leaves the mutants out for
# a quick local run.
CI_THREADS = 8
CI_FLOW_THREADS = 4
MUTANTS = ,mutants
CI_CHECKS = lock,design,bench,coverage$(MUTANTS)
CI_FUNCTION_STEPS = ci-function-top ci-function-tile
CI_FLOW_STEPS = ci-model ci-tile-place tile-gate gate-self-test ci-early-tile ci-top-synth ci-early-top \
	ci-floorplan sram-clock-self-test axi-reset-sim axi-reset-self-test queue-drop-sim queue-drop-self-test

# signoff_run: arguments, log, verdicts accepted. The run must exit 0 and end with one of them.
define signoff_run
	mkdir -p $(CI_DIR)
	signoff run $(1) > $(2) 2>&1; status=$$?; cat $(2); \
	if [ $$status -ne 0 ]; then echo "CI FAIL: signoff exits with $$status"; exit 1; fi; \
	if ! tail -n 1 $(2) | grep -Eq '^SIGNOFF ($(3)) '; then echo "CI FAIL: the verdict is not SIGNOFF $(3)"; exit 1; fi
endef

# ci_lane: name, steps, threads. Each step's output goes to its own log, and one line a step to the
# lane's summary.
define ci_lane
	for step in $(2); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step THREADS=$(3) > $(CI_DIR)/$$step.out 2>&1; then result=PASS; else result=FAIL; fi; \
	  printf "%-18s %s %5d s\n" $$step $$result $$(( $$(date +%s) - start )) >> $(CI_DIR)/$(1).txt; \
	done
endef

ci:
	@mkdir -p $(CI_DIR)
	@rm -f $(CI_DIR)/function.txt $(CI_DIR)/flow.txt
	@start=$$(date +%s); \
	( $(call ci_lane,function,$(CI_FUNCTION_STEPS),$(CI_THREADS)) ) & function_lane=$$!; \
	( $(call ci_lane,flow,$(CI_FLOW_STEPS),$(CI_FLOW_THREADS)) ) & flow_lane=$$!; \
	wait $$function_lane $$flow_lane; \
	for log in $(CI_DIR)/*.out; do echo "==== $$log"; tail -n 40 $$log; done; \
	echo "==== summary"; cat $(CI_DIR)/function.txt $(CI_DIR)/flow.txt; \
	echo "total $$(( $$(date +%s) - start )) s"; \
	if grep -q " FAIL " $(CI_DIR)/function.txt $(CI_DIR)/flow.txt; then echo "CI FAIL"; exit 1; fi; \
	if [ $$(cat $(CI_DIR)/function.txt $(CI_DIR)/flow.txt | wc -l) -ne $(words $(CI_FUNCTION_STEPS) $(CI_FLOW_STEPS)) ]; then \
	  echo "CI FAIL: a step did not report"; exit 1; fi; \
	echo "CI PASS"

ci-model:
	python3 model/test_model.py

ci-function-top:
	$(call signoff_run,signoff/ola_top.toml --only $(CI_CHECKS) --out $(CI_DIR)/top -j $(CI_THREADS),$(CI_DIR)/top.log,PARTIAL|PASS)

ci-function-tile:
	$(call signoff_run,signoff/ola_tile.toml --only $(CI_CHECKS) --out $(CI_DIR)/tile -j $(CI_THREADS),$(CI_DIR)/tile.log,PARTIAL|PASS)

ci-tile-place: $(TILE_DIR)/3_2_global.odb

# The top is synthesized with the tile as a black box, and its early run judges the netlist
# without the tile's views.
ci-top-synth: $(TOP_DIR)/1_synth.v

ci-early-tile: $(TILE_DIR)/3_2_global.odb
	$(call signoff_run,signoff/ola_tile.toml --early $< --out $(CI_DIR)/tile_early -j $(CI_THREADS),$(CI_DIR)/tile_early.log,PARTIAL)

ci-early-top: $(TOP_DIR)/1_synth.v
	$(call signoff_run,signoff/ola_top.toml --early $< --out $(CI_DIR)/top_early -j $(CI_THREADS),$(CI_DIR)/top_early.log,PARTIAL)

# The floorplan check reads globally placed cells as well as legal ones.
ci-floorplan: $(TILE_DIR)/3_2_global.odb
	python3 scripts/check_floorplan.py --self-test
	python3 scripts/check_floorplan.py ola_tile $<

# CLOCK TREE, ROUTING AND GDS
# Each stage restarts from the database of the one before.
.PHONY: tile-cts tile-grt tile-route tile-eco tile-final tile-gds tile-routed-views tile-signoff

tile-cts: $(TILE_DIR)/4_1_cts.odb

$(TILE_DIR)/4_1_cts.odb: $(TILE_DIR)/3_4_detail.odb flow/common/cts.tcl flow/common/built.tcl flow/ola_tile/clock.tcl
	DESIGN=ola_tile BUILD_DIR=$(@D) THREADS=$(THREADS) STAGE=tree \
	$(OPENROAD) flow/common/cts.tcl > $(@D)/logs/4_0_tree.log 2>&1
	DESIGN=ola_tile BUILD_DIR=$(@D) THREADS=$(THREADS) STAGE=repair \
	$(OPENROAD) flow/common/cts.tcl > $(@D)/logs/4_1_cts.log 2>&1
	DESIGN=ola_tile BUILD_DIR=$(@D) THREADS=$(THREADS) SLICE_STAGE=4_1_cts \
	$(OPENROAD) flow/ola_tile/slice_report.tcl > $(@D)/logs/4_1_slice_report.log 2>&1

tile-grt: $(TILE_DIR)/5_1_grt.odb
tile-route: $(TILE_DIR)/5_2_route.odb
tile-eco: $(TILE_DIR)/5_3_eco.odb
tile-final: $(TILE_DIR)/6_final.odb
tile-gds: $(TILE_DIR)/6_final.gds

$(TILE_DIR)/5_1_grt.odb: $(TILE_DIR)/4_1_cts.odb flow/common/route.tcl flow/ola_tile/setup.tcl
	DESIGN=ola_tile BUILD_DIR=$(@D) THREADS=$(THREADS) STAGE=global \
	$(OPENROAD) flow/common/route.tcl > $(@D)/logs/5_1_grt.log 2>&1

$(TILE_DIR)/5_2_route.odb: $(TILE_DIR)/5_1_grt.odb
	DESIGN=ola_tile BUILD_DIR=$(@D) THREADS=$(THREADS) STAGE=detail \
	$(OPENROAD) flow/common/route.tcl > $(@D)/logs/5_2_route.log 2>&1

$(TILE_DIR)/5_3_eco.odb: $(TILE_DIR)/5_2_route.odb flow/ola_tile/eco.tcl flow/common/extract.tcl
	DESIGN=ola_tile BUILD_DIR=$(@D) THREADS=$(THREADS) STAGE=eco \
	$(OPENROAD) flow/common/route.tcl > $(@D)/logs/5_3_eco.log 2>&1

$(TILE_DIR)/6_final.odb: $(TILE_DIR)/5_3_eco.odb
	DESIGN=ola_tile BUILD_DIR=$(@D) THREADS=$(THREADS) STAGE=final \
	$(OPENROAD) flow/common/route.tcl > $(@D)/logs/6_final.log 2>&1

# The DEF is streamed with the platform's layer map and the LVT cells' GDS.
KIT = $(FLOW_HOME)/platforms/asap7
STREAM = klayout -zz -r flow/common/stream.py -rd lyt=$(KIT)/KLayout/asap7.lyt

$(TILE_DIR)/6_final.gds: $(TILE_DIR)/6_final.odb flow/common/stream.py
	$(STREAM) -rd def=$(@D)/6_final.def -rd out=$@ \
	  -rd lefs="$(KIT)/lef/asap7_tech_1x_201209.lef $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef" \
	  -rd gds="$(KIT)/gds/asap7sc7p5t_28_L_220121a.gds $(KIT)/gds/asap7sc7p5t_28_SL_220121a.gds" \
	  > $(@D)/logs/6_gds.log 2>&1

tile-routed-views: tile-views

tile-signoff: $(TILE_DIR)/6_final.gds
	signoff run signoff/ola_tile.toml --out build/signoff_tile -j $(THREADS) > build/signoff_tile.log 2>&1; \
	status=$$?; tail -n 40 build/signoff_tile.log; [ $$status = 0 ] || exit $$status; $(call signoff_pass,build/signoff_tile.log)

.PHONY: top-cts top-grt top-route top-eco top-final top-gds top-signoff
TOP_FLOW = DESIGN=ola_top BUILD_DIR=$(TOP_DIR) THREADS=$(THREADS) TILE_DIR=build/ola_tile

top-cts: $(TOP_DIR)/4_1_cts.odb
top-grt: $(TOP_DIR)/5_1_grt.odb
top-route: $(TOP_DIR)/5_2_route.odb
top-eco: $(TOP_DIR)/5_3_eco.odb
top-final: $(TOP_DIR)/6_final.odb
top-gds: $(TOP_DIR)/6_final.gds

$(TOP_DIR)/4_1_cts.odb: $(TOP_DIR)/3_4_detail.odb flow/common/cts.tcl flow/common/built.tcl flow/ola_top/clock.tcl
	$(TOP_FLOW) STAGE=tree $(OPENROAD) flow/common/cts.tcl > $(@D)/logs/4_0_tree.log 2>&1
	$(TOP_FLOW) STAGE=repair $(OPENROAD) flow/common/cts.tcl > $(@D)/logs/4_1_cts.log 2>&1

$(TOP_DIR)/5_1_grt.odb: $(TOP_DIR)/4_1_cts.odb flow/common/route.tcl flow/ola_top/setup.tcl
	$(TOP_FLOW) STAGE=global $(OPENROAD) flow/common/route.tcl > $(@D)/logs/5_1_grt.log 2>&1

$(TOP_DIR)/5_2_route.odb: $(TOP_DIR)/5_1_grt.odb
	$(TOP_FLOW) STAGE=detail $(OPENROAD) flow/common/route.tcl > $(@D)/logs/5_2_route.log 2>&1

$(TOP_DIR)/5_3_eco.odb: $(TOP_DIR)/5_2_route.odb flow/ola_top/eco.tcl flow/common/extract.tcl
	$(TOP_FLOW) STAGE=eco $(OPENROAD) flow/common/route.tcl > $(@D)/logs/5_3_eco.log 2>&1

$(TOP_DIR)/6_final.odb: $(TOP_DIR)/5_3_eco.odb
	$(TOP_FLOW) STAGE=final $(OPENROAD) flow/common/route.tcl > $(@D)/logs/6_final.log 2>&1

# The fakeram macros have no layout, and the tile's GDS brings its own cells.
$(TOP_DIR)/6_final.gds: $(TOP_DIR)/6_final.odb $(TILE_DIR)/6_final.gds flow/common/stream.py
	$(STREAM) -rd def=$(@D)/6_final.def -rd out=$@ -rd allow_empty="fake.*" \
	  -rd lefs="$(KIT)/lef/asap7_tech_1x_201209.lef $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	    $(addprefix $(KIT)/lef/,$(addsuffix .lef,fakeram_32x46 fakeram7_256x256 fakeram_256x64 fakeregfile_128x64)) $(TILE_DIR)/ola_tile.lef" \
	  -rd gds="$(KIT)/gds/asap7sc7p5t_28_L_220121a.gds $(KIT)/gds/asap7sc7p5t_28_SL_220121a.gds $(TILE_DIR)/6_final.gds" \
	  > $(@D)/logs/6_gds.log 2>&1

top-signoff: $(TOP_DIR)/6_final.gds
	signoff run signoff/ola_top.toml --out build/signoff_top -j $(THREADS) > build/signoff_top.log 2>&1; \
	status=$$?; tail -n 40 build/signoff_top.log; [ $$status = 0 ] || exit $$status; $(call signoff_pass,build/signoff_top.log)

# SCAN SHIFT SIMULATION
# Each level is simulated from its latest database, and the top with the tile's latest as well.
# The tile is placed first only if it has no database yet. The top is never placed here.
.PHONY: scan-sim-tile scan-sim-top

scan-sim-tile:
	[ -f build/ola_tile/3_4_detail.odb ] || $(MAKE) build/ola_tile/3_4_detail.odb
	python3 scripts/scan_sim.py ola_tile --self-test

scan-sim-top:
	python3 scripts/scan_sim.py ola_top

# FOUR-STATE RESET SIMULATION
.PHONY: reset-sim
reset-sim:
	python3 scripts/reset_sim.py --self-test

# SIGN-OFF RUN
# Every level from the RTL to GDS, the command at both levels and the own scripts. The tile is built
# first, since the top is placed on its routed views. The tile's sign-off then runs beside the top's
# flow. Once the top is routed, its sign-off and the checks that read both levels run in one lane
# beside the top's scan simulation: a sign-off that reads the tile's report runs only after the
# tile's sign-off has ended, since a run empties its folder first (power, ir and levels in sign-off
# run 3). Each step runs in a make of its own and logs to build/signoff_run/STEP.out. A failed step
# doesn't stop the others, and the run fails at the end if any step failed. The last step writes
# the SHA-256 of every final database and GDS, which a second build of the same commit must repeat.
SIGNOFF_RUN = build/signoff_run
# The hand-off views' checks read each level's sign-off, so each follows its level's sign-off in its
# lane. The own checks of release 1.2 that read the final top:
SIGNOFF_OWN_STEPS = stage-timing-check sram-clock-check sram-clock-report
SIGNOFF_TILE_STEPS = tile-gds tile-views
SIGNOFF_LANE_TILE = tile-signoff tile-handoff tile-handoff-check scan-sim-tile
SIGNOFF_LANE_TOP = top-gds
SIGNOFF_LANE_JUDGE = top-handoff top-signoff top-handoff-check flat-timing targets reset-sim $(SIGNOFF_OWN_STEPS)
SIGNOFF_LANE_SCAN = scan-sim-top
SIGNOFF_LAST_STEPS = final-hashes
SIGNOFF_LANES = first tile top judge scan last
SIGNOFF_STEP_COUNT = $(words $(SIGNOFF_TILE_STEPS) $(SIGNOFF_LANE_TILE) $(SIGNOFF_LANE_TOP) $(SIGNOFF_LANE_JUDGE) \
  $(SIGNOFF_LANE_SCAN) $(SIGNOFF_LAST_STEPS))

define signoff_lane
	for step in $(2); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step THREADS=$(3) > $(SIGNOFF_RUN)/$$step.out 2>&1; then result=PASS; else result=FAIL; fi; \
	  printf "%-18s %s %6d s\n" $$step $$result $$(( $$(date +%s) - start )) >> $(SIGNOFF_RUN)/$(1).txt; \
	done
endef

.PHONY: signoff
signoff:
	@mkdir -p $(SIGNOFF_RUN)
	@rm -f $(SIGNOFF_RUN)/*.txt
	@start=$$(date +%s); \
	( $(call signoff_lane,first,$(SIGNOFF_TILE_STEPS),8) ); \
	( $(call signoff_lane,tile,$(SIGNOFF_LANE_TILE),4) ) & tile_lane=$$!; \
	( $(call signoff_lane,top,$(SIGNOFF_LANE_TOP),8) ) & top_lane=$$!; \
	wait $$tile_lane $$top_lane; \
	( $(call signoff_lane,judge,$(SIGNOFF_LANE_JUDGE),8) ) & judge_lane=$$!; \
	( $(call signoff_lane,scan,$(SIGNOFF_LANE_SCAN),4) ) & scan_lane=$$!; \
	wait $$judge_lane $$scan_lane; \
	( $(call signoff_lane,last,$(SIGNOFF_LAST_STEPS),4) ); \
	for log in $(SIGNOFF_RUN)/*.out; do echo "==== $$log"; tail -n 30 $$log; done; \
	echo "==== summary"; for lane in $(SIGNOFF_LANES); do cat $(SIGNOFF_RUN)/$$lane.txt; done \
	  | tee $(SIGNOFF_RUN)/summary.txt; \
	echo "total $$(( $$(date +%s) - start )) s" | tee -a $(SIGNOFF_RUN)/summary.txt; \
	if grep -q " FAIL " $(SIGNOFF_RUN)/summary.txt; then echo "SIGN-OFF RUN FAIL"; exit 1; fi; \
	if [ $$(grep -cE " (PASS|FAIL) " $(SIGNOFF_RUN)/summary.txt) -ne $(SIGNOFF_STEP_COUNT) ]; then echo "SIGN-OFF RUN FAIL: a step did not report"; exit 1; fi; \
	echo "SIGN-OFF RUN PASS"

# FINAL HASHES
# The SHA-256 of each level's stage databases, final database and GDS, for comparison with another
# build of the same commit at the same thread count. A missing file fails the step.
FINAL_HASHED = $(foreach d,$(TILE_DIR) $(TOP_DIR),$(addprefix $(d)/,3_4_detail.odb 4_1_cts.odb 5_1_grt.odb \
  5_2_route.odb 5_3_eco.odb 6_final.odb 6_final.gds))
.PHONY: final-hashes
final-hashes:
	sha256sum $(FINAL_HASHED) > $(SIGNOFF_RUN)/final.sha256
	cat $(SIGNOFF_RUN)/final.sha256
