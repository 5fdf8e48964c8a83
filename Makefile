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

.PHONY: tile-synth tile-floorplan tile-place tile-views top-synth top-floorplan top-place \
	check-floorplan early-tile early-top clean-tile clean-top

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

# Views are written from the placed tile, one session a corner, without input drivers.
$(TILE_DIR)/ola_tile_%.lib: $(TILE_DIR)/3_4_detail.odb flow/common/views.tcl
	DESIGN=ola_tile BUILD_DIR=$(TILE_DIR) THREADS=$(THREADS) CORNERS=$* VIEW_STAGE=3_4_detail \
	OLA_NO_DRIVERS=1 $(OPENROAD) flow/common/views.tcl > $(TILE_DIR)/logs/views_$*.log 2>&1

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
