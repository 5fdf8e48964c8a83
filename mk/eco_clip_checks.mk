# This file is read ahead of the Makefile's targets, whose first must stay the default goal.
eco_clip_checks_default_goal := $(.DEFAULT_GOAL)

# RELEASE 1.1 OWN CHECKS
# The own checks of the 1.0 top, run on the ECO top: its database in CLIP_TOP_DIR, its patched
# sources in CLIP_SOURCES, its sign-off in CLIP_SIGNOFF_DIR and the hand-off of release 1.1. The
# tile does not change, so its database, sign-off and views stay 1.0's. As in 1.0, the checks judge
# what exists and build nothing, so a missing database or report fails them by name.
CLIP_TOP_DIR = $(CLIP_DIR)
CLIP_SOURCES = $(CLIP_SRC)
CLIP_SIGNOFF_DIR = build/signoff_clip
CLIP_CONFIG = signoff/ola_top_clip.toml
CLIP_HANDOFF_DIR = build/handoff_1_1
CLIP_HANDOFF_CHECK_DIR = build/handoff_check_1_1
CLIP_SCAN_DIR = build/scan_sim_clip
CLIP_FLAT_DIR = build/flat_timing_clip
CLIP_TARGETS_DIR = build/targets_clip
CLIP_RESET_DIR = build/reset_sim_clip

# The ECO edits the routed 1.0 top, so its placed stage is the 1.0 top's.
CLIP_PLACED = $(TOP_DIR)/3_4_detail.odb

.PHONY: clip-handoff clip-handoff-check scan-sim-clip flat-timing-clip targets-clip reset-sim-clip

# HAND-OFF OF RELEASE 1.1
# The tile's views are written again from its 1.0 database, beside the ECO top's, which keep the
# module's name ola_top.
clip-handoff:
	$(call handoff,ola_tile,$(TILE_DIR),$(CLIP_HANDOFF_DIR)/ola_tile)
	$(call handoff,ola_top,$(CLIP_TOP_DIR),$(CLIP_HANDOFF_DIR)/ola_top)

# Both levels' view checks, then the bad copies of the self-test, made from the 1.1 views. Every
# step runs, and the target fails if any of them failed.
clip-handoff-check:
	@status=0; \
	$(CHECK_VIEWS) ola_tile --handoff $(CLIP_HANDOFF_DIR)/ola_tile --signoff $(SIGNOFF_TILE_DIR) \
	  --scratch $(CLIP_HANDOFF_CHECK_DIR)/ola_tile --jobs $(THREADS) || status=1; \
	$(CHECK_VIEWS) ola_top --handoff $(CLIP_HANDOFF_DIR)/ola_top --build $(CLIP_TOP_DIR) --tile-dir $(TILE_DIR) \
	  --signoff $(CLIP_SIGNOFF_DIR) --config $(CLIP_CONFIG) --scratch $(CLIP_HANDOFF_CHECK_DIR)/ola_top \
	  --jobs $(THREADS) || status=1; \
	python3 tests/cases/views/bad_views.py --handoff $(CLIP_HANDOFF_DIR) --top-build $(CLIP_TOP_DIR) \
	  --tile-dir $(TILE_DIR) --signoff-tile $(SIGNOFF_TILE_DIR) --out $(CLIP_HANDOFF_CHECK_DIR)/self_test \
	  --jobs $(THREADS) || status=1; \
	if [ $$status = 0 ]; then echo "HAND-OFF CHECKS 1.1 PASS"; else echo "HAND-OFF CHECKS 1.1 FAIL"; fi; \
	exit $$status

# SCAN SHIFT SIMULATION
# The tile's chains with its self-test, and the ECO top's chains through the tiles. Each level's
# chains are expected as its chain report gives them (reports/scan_chains.txt beside its database,
# which the ECO writes when it stitches its new flip-flops).
scan-sim-clip:
	@status=0; \
	python3 scripts/scan_sim.py ola_tile --odb $(TILE_DIR)/6_final.odb --out $(CLIP_SCAN_DIR) --self-test || status=1; \
	python3 scripts/scan_sim.py ola_top --odb $(CLIP_TOP_DIR)/6_final.odb --tile-odb $(TILE_DIR)/6_final.odb \
	  --sources $(CLIP_SOURCES) --out $(CLIP_SCAN_DIR) || status=1; \
	exit $$status

# FLAT TIMING
# The 1.0 target on the 1.1 hand-off, with the tile copies counted from the ECO's package.
flat-timing-clip:
	$(MAKE) --no-print-directory flat-timing FLAT_HANDOFF_DIR=$(CLIP_HANDOFF_DIR) FLAT_TOP_DIR=$(CLIP_TOP_DIR) \
	  FLAT_DIR=$(CLIP_FLAT_DIR) FLAT_PACKAGE=$(CLIP_SOURCES)/$(PACKAGE)

# TARGET CHECKS
targets-clip:
	python3 scripts/targets.py --self-test --tile-final $(TILE_DIR)/6_final.odb
	python3 scripts/targets.py --tile-placed $(TILE_DIR)/3_4_detail.odb --tile-final $(TILE_DIR)/6_final.odb \
	  --top-placed $(CLIP_PLACED) --top-final $(CLIP_TOP_DIR)/6_final.odb --tile-signoff $(SIGNOFF_TILE_DIR) \
	  --top-signoff $(CLIP_SIGNOFF_DIR) --out $(CLIP_TARGETS_DIR)

# FOUR-STATE RESET SIMULATION
reset-sim-clip:
	python3 scripts/reset_sim.py --self-test --sources $(CLIP_SOURCES) --out $(CLIP_RESET_DIR)

.DEFAULT_GOAL := $(eco_clip_checks_default_goal)

# TILE UNTOUCHED
# Release 1.1 leaves the tile as 1.0 built it: its final database must have the SHA-256 that
# runs/ola_tile_final.sha256 records (run rel11-a, whose tile sign-off gave 1.0's figures, and run
# v10-tile, release 1.0's commit built again at 8 threads on the next machine). The flow does not
# always repeat it: in run rel11-b, detailed placement's mirroring after the tree turned one cell
# fewer (3,625 against 3,626), and the database differed from there on (runs/release.rst). Such a
# tile is not 1.0's, and this check fails on it.
.PHONY: tile-sha-check
tile-sha-check:
	sha256sum --strict -c runs/ola_tile_final.sha256
