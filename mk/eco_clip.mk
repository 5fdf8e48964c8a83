# This file is read ahead of the Makefile's targets, whose first must stay the default goal.
eco_clip_default_goal := $(.DEFAULT_GOAL)

# RELEASE 1.1 ECO: CLIPPED-PIXEL COUNT
# The released sources with the patches of eco/clip/ applied, in a copy under the ECO's build
# folder. The released RTL, testbench and scripts stay as they are, so the 1.0 top still builds
# from them, and the ECO starts from its routed database.
CLIP_DIR = build/ola_top_clip
CLIP_SRC = $(CLIP_DIR)/src

.PHONY: clip-src clip-synth clip-cones clip-edit clip-route clip-eco clip-final clip-gds clip-signoff

clip-src:
	@mkdir -p $(CLIP_DIR)
	python3 scripts/eco_source.py eco/clip $(CLIP_DIR)

# The patched RTL is synthesized with the 1.0 settings.
clip-synth: clip-src
	$(MAKE) --no-print-directory $(CLIP_DIR)/1_synth.v

$(CLIP_DIR)/1_synth.v: $(CLIP_DIR)/src.sha256 flow/common/synth.tcl flow/common/platform.tcl
	mkdir -p $(@D)/logs
	DESIGN=ola_top OUT_DIR=$(@D) PERIOD=889 BLACKBOX=ola_tile \
	RTL_FILES="$(CLIP_SRC)/$(PACKAGE) $(filter-out $(CLIP_SRC)/$(PACKAGE),$(sort $(wildcard $(CLIP_SRC)/rtl/*.sv)))" \
	$(YOSYS) -l $(@D)/logs/1_synth.log -c flow/common/synth.tcl

# CONES
# The registers whose next state differs between the 1.0 and the patched netlists, and the gates
# of their cones that the routed top lacks.
clip-cones: clip-synth
	$(MAKE) --no-print-directory $(CLIP_DIR)/cones.json

$(CLIP_DIR)/cones.json: $(CLIP_DIR)/1_synth.v $(TOP_DIR)/1_synth.v $(TILE_DIR)/ola_tile_slow.lib scripts/eco_cones.py
	python3 scripts/eco_cones.py --self-test > $(CLIP_DIR)/logs/cones_self_test.log 2>&1 \
	  || { tail -n 20 $(CLIP_DIR)/logs/cones_self_test.log; exit 1; }
	python3 scripts/eco_cones.py --old $(TOP_DIR)/1_synth.v --new $(CLIP_DIR)/1_synth.v \
	  --tile-liberty $(TILE_DIR)/ola_tile_slow.lib --out $@ > $(CLIP_DIR)/logs/cones.log 2>&1 \
	  || { tail -n 20 $(CLIP_DIR)/logs/cones.log; exit 1; }
	cat $(CLIP_DIR)/logs/cones.log

# ECO STAGES ON THE ROUTED 1.0 TOP
# The edit copies the cones into the 1.0 top's final database, sweeps, places, hangs the clocks and
# stitches the scan; the router then takes the changed nets, repair runs on the extraction, and the
# fill comes back. Each stage restarts from the database of the one before.
CLIP_FLOW = DESIGN=ola_top BUILD_DIR=$(CLIP_DIR) START_DIR=$(TOP_DIR) THREADS=$(THREADS) TILE_DIR=$(TILE_DIR)
CLIP_SCRIPTS = flow/ola_top/eco_clip.tcl flow/ola_top/clock.tcl flow/ola_top/eco.tcl flow/common/built.tcl

clip-edit: clip-cones
	$(MAKE) --no-print-directory $(CLIP_DIR)/5_1_edit.odb
clip-route: clip-edit
	$(MAKE) --no-print-directory $(CLIP_DIR)/5_2_route.odb
clip-eco: clip-route
	$(MAKE) --no-print-directory $(CLIP_DIR)/5_3_eco.odb
clip-final: clip-eco
	$(MAKE) --no-print-directory $(CLIP_DIR)/6_final.odb
clip-gds: clip-final
	$(MAKE) --no-print-directory $(CLIP_DIR)/6_final.gds

$(CLIP_DIR)/5_1_edit.odb: $(CLIP_DIR)/cones.json $(TOP_DIR)/6_final.odb $(CLIP_SCRIPTS)
	$(CLIP_FLOW) STAGE=edit $(OPENROAD) flow/ola_top/eco_clip.tcl > $(@D)/logs/5_1_edit.log 2>&1

$(CLIP_DIR)/5_2_route.odb: $(CLIP_DIR)/5_1_edit.odb
	$(CLIP_FLOW) STAGE=detail $(OPENROAD) flow/ola_top/eco_clip.tcl > $(@D)/logs/5_2_route.log 2>&1

$(CLIP_DIR)/5_3_eco.odb: $(CLIP_DIR)/5_2_route.odb flow/common/extract.tcl
	$(CLIP_FLOW) STAGE=eco $(OPENROAD) flow/ola_top/eco_clip.tcl > $(@D)/logs/5_3_eco.log 2>&1

$(CLIP_DIR)/6_final.odb: $(CLIP_DIR)/5_3_eco.odb
	$(CLIP_FLOW) STAGE=final $(OPENROAD) flow/ola_top/eco_clip.tcl > $(@D)/logs/6_final.log 2>&1

$(CLIP_DIR)/6_final.gds: $(CLIP_DIR)/6_final.odb $(TILE_DIR)/6_final.gds flow/common/stream.py
	$(STREAM) -rd def=$(@D)/6_final.def -rd out=$@ -rd allow_empty="fake.*" \
	  -rd lefs="$(KIT)/lef/asap7_tech_1x_201209.lef $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	    $(addprefix $(KIT)/lef/,$(addsuffix .lef,fakeram_32x46 fakeram7_256x256 fakeram_256x64 fakeregfile_128x64)) $(TILE_DIR)/ola_tile.lef" \
	  -rd gds="$(KIT)/gds/asap7sc7p5t_28_L_220121a.gds $(KIT)/gds/asap7sc7p5t_28_SL_220121a.gds $(TILE_DIR)/6_final.gds" \
	  > $(@D)/logs/6_gds.log 2>&1

clip-signoff: clip-gds
	signoff run signoff/ola_top_clip.toml --out build/signoff_clip -j $(THREADS) > build/signoff_clip.log 2>&1; \
	status=$$?; tail -n 40 build/signoff_clip.log; [ $$status = 0 ] || exit $$status; $(call signoff_pass,build/signoff_clip.log)

# CLOCK ARRIVALS
# Every sink of the clock nets that the ECO touched, before and after it, at SS and FF, each on its
# own extracted parasitics.
.PHONY: clip-clock-report
CLIP_CLOCK = DESIGN=ola_top BUILD_DIR=$(CLIP_DIR)/clock_report THREADS=$(THREADS) TILE_DIR=$(TILE_DIR) \
	REPORT_NETS=$(CLIP_DIR)/reports/eco_clock_nets.txt

clip-clock-report:
	mkdir -p $(CLIP_DIR)/clock_report
	$(CLIP_CLOCK) REPORT_DB=$(TOP_DIR)/6_final.odb REPORT_SPEF=$(TOP_DIR)/6_final.spef \
	  REPORT_OUT=$(CLIP_DIR)/clock_report/before.tsv $(OPENROAD) scripts/eco_clock_report.tcl \
	  > $(CLIP_DIR)/clock_report/before.log 2>&1 || { tail -n 5 $(CLIP_DIR)/clock_report/before.log; exit 1; }
	$(CLIP_CLOCK) REPORT_DB=$(CLIP_DIR)/6_final.odb REPORT_SPEF=$(CLIP_DIR)/6_final.spef \
	  REPORT_OUT=$(CLIP_DIR)/clock_report/after.tsv $(OPENROAD) scripts/eco_clock_report.tcl \
	  > $(CLIP_DIR)/clock_report/after.log 2>&1 || { tail -n 5 $(CLIP_DIR)/clock_report/after.log; exit 1; }
	python3 scripts/eco_clock_compare.py $(CLIP_DIR)/clock_report/before.tsv $(CLIP_DIR)/clock_report/after.tsv \
	  --out $(CLIP_DIR)/clock_report/arrivals.tsv

# FROZEN TABLE
# The committed [frozen] table must be the one that the ECO's list of changes gives.
.PHONY: clip-frozen-check
clip-frozen-check:
	python3 scripts/eco_frozen.py --self-test
	python3 scripts/eco_frozen.py --check --changes $(CLIP_DIR)/reports/eco_changes.txt

# PICTURE
# The ECO top with its added cells marked, fillers left out.
.PHONY: clip-picture
clip-picture:
	awk -F '\t' '$$1 == "added" && $$2 !~ /^CLIPFILL_/ {print $$2}' $(CLIP_DIR)/reports/eco_changes.txt > $(CLIP_DIR)/reports/eco_marked.txt
	$(PICTURE_PYTHON) scripts/layout_picture.py $(CLIP_DIR)/6_final.odb $(CLIP_DIR)/layout_eco.png \
	  --lef $(TILE_DIR)/ola_tile.lef --mark $(CLIP_DIR)/reports/eco_marked.txt

.DEFAULT_GOAL := $(eco_clip_default_goal)
