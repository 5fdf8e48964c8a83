# This file is read ahead of the Makefile's targets, whose first must stay the default goal.
handoff_default_goal := $(.DEFAULT_GOAL)

# HAND-OFF VIEWS
# Each level is handed off from the routed database that exists, and is never built here. The
# Liberty views are written one corner a session, without input drivers, from the extracted layout.
# Each mode's SDC is then written in a session of its own, from the constraints as sign-off reads
# them, so that it holds the port delays against their reference registers in plain SDC.
HANDOFF_DIR = build/handoff
HANDOFF_CORNERS = slow fast
HANDOFF_MODES = func shift

.PHONY: tile-handoff top-handoff flat-timing flat-timing-self-test flat-timing-force

# handoff: level, its build folder, its hand-off folder
define handoff
	@for file in 6_final.odb 6_final.gds; do \
	  if [ ! -f $(2)/$$file ]; then echo "handoff: $(2)/$$file is missing"; exit 1; fi; \
	done
	@if [ $(2)/6_final.gds -ot $(2)/6_final.odb ]; then echo "handoff: $(2)/6_final.gds is older than its database"; exit 1; fi
	rm -rf $(3)
	mkdir -p $(3)/logs
	sha256sum $(2)/6_final.odb > $(3)/6_final.sha256
	cp $(2)/6_final.gds $(3)/$(1).gds
	$(if $(filter ola_tile,$(1)),cp flow/ola_tile/slices.tcl $(3)/slices.tcl)
	@for corner in $(HANDOFF_CORNERS); do \
	  echo "handoff: $(1) at $$corner"; \
	  DESIGN=$(1) BUILD_DIR=$(2) TILE_DIR=$(TILE_DIR) HANDOFF_DIR=$(3) THREADS=$(THREADS) \
	  CORNERS=$$corner OLA_NO_DRIVERS=1 $(OPENROAD) flow/common/handoff.tcl \
	    > $(3)/logs/$$corner.log 2>&1 || { tail -n 5 $(3)/logs/$$corner.log; exit 1; }; \
	done
	@for mode in $(HANDOFF_MODES); do \
	  echo "handoff: $(1) SDC of mode $$mode"; \
	  DESIGN=$(1) BUILD_DIR=$(2) TILE_DIR=$(TILE_DIR) HANDOFF_DIR=$(3) THREADS=$(THREADS) \
	  SIGNOFF_MODE=$$mode $(OPENROAD) flow/common/handoff_sdc.tcl \
	    > $(3)/logs/sdc_$$mode.log 2>&1 || { tail -n 5 $(3)/logs/sdc_$$mode.log; exit 1; }; \
	  grep '^handoff:' $(3)/logs/sdc_$$mode.log; \
	done
	python3 scripts/handoff_manifest.py $(1) $(2) $(3) $(HANDOFF_MODES)
endef

tile-handoff:
	$(call handoff,ola_tile,$(TILE_DIR),$(HANDOFF_DIR)/ola_tile)

top-handoff:
	$(call handoff,ola_top,$(TOP_DIR),$(HANDOFF_DIR)/ola_top)

# FLAT TIMING
# The top's netlist with every tile copy expanded from the tile's netlist and annotated from the
# tile's SPEF, in one sta session for each mode and corner. It reads the hand-off netlists and
# SPEFs, so both levels are handed off first, from the databases that exist. A session passes
# only if sta exits with 0, prints no error and ends on its PASS line, so a negative slack fails
# the target as well and is listed with its figure. The self-test runs after the sessions, and
# the target fails if it fails.
FLAT_DIR = build/flat_timing
FLAT_HANDOFF_DIR = $(HANDOFF_DIR)
FLAT_TOP_DIR = $(TOP_DIR)
FLAT_PACKAGE = $(PACKAGE)
FLAT_SESSIONS = func_slow func_fast shift_slow shift_fast
FLAT_STA = FLAT_HANDOFF_DIR=$(FLAT_HANDOFF_DIR) FLAT_TOP_DIR=$(FLAT_TOP_DIR) FLAT_TILE_DIR=$(TILE_DIR) THREADS=$(THREADS) \
	sta -no_init -no_splash -exit scripts/flat_timing.tcl
FLAT_SHOW = grep '^flat:\|^Error'

# The self-test leaves the SPEF of the last tile copy out (FLAT_SELF_TEST=1), and passes only if
# the session then fails on that copy's parasitics and finds no unannotated driver elsewhere. A
# second session reads a package with one term fewer, and must fail on the count of tile copies.
FLAT_SELF_TEST_LOG = $(FLAT_DIR)/self_test/func_slow.log
FLAT_SELF_TEST_TERMS_LOG = $(FLAT_DIR)/self_test/terms/func_slow.log
FLAT_SELF_TEST_RUN = mkdir -p $(FLAT_DIR)/self_test/terms; \
	SIGNOFF_MODE=func FLAT_CORNER=slow FLAT_SELF_TEST=1 FLAT_DIR=$(FLAT_DIR)/self_test FLAT_PACKAGE=$(FLAT_PACKAGE) \
	  $(FLAT_STA) > $(FLAT_SELF_TEST_LOG) 2>&1; status=$$?; \
	$(FLAT_SHOW) $(FLAT_SELF_TEST_LOG); \
	if [ $$status = 0 ]; then echo "FLAT SELF-TEST FAIL: the session passed"; exit 1; fi; \
	if ! grep -Eq '^flat: func_slow [0-9]+ drivers without parasitics in u_tile\[7\]$$' $(FLAT_SELF_TEST_LOG); then \
	  echo "FLAT SELF-TEST FAIL: the session failed, but not on the parasitics of u_tile[7]"; exit 1; fi; \
	if grep 'drivers without parasitics in' $(FLAT_SELF_TEST_LOG) | grep -vq 'in u_tile\[7\]$$'; then \
	  echo "FLAT SELF-TEST FAIL: parasitics are missing outside u_tile[7] too"; exit 1; fi; \
	terms=$$(sed -nE 's/.*localparam int TERMS = ([0-9]+);.*/\1/p' $(FLAT_PACKAGE)); \
	sed -E "s/(localparam int TERMS = )[0-9]+;/\1$$((terms - 1));/" $(FLAT_PACKAGE) > $(FLAT_DIR)/self_test/terms/ola_pkg.sv; \
	if [ -z "$$terms" ] || cmp -s $(FLAT_PACKAGE) $(FLAT_DIR)/self_test/terms/ola_pkg.sv; then \
	  echo "FLAT SELF-TEST FAIL: no TERMS to change in $(FLAT_PACKAGE)"; exit 1; fi; \
	SIGNOFF_MODE=func FLAT_CORNER=slow FLAT_SELF_TEST=0 FLAT_DIR=$(FLAT_DIR)/self_test/terms \
	  FLAT_PACKAGE=$(FLAT_DIR)/self_test/terms/ola_pkg.sv $(FLAT_STA) > $(FLAT_SELF_TEST_TERMS_LOG) 2>&1; status=$$?; \
	$(FLAT_SHOW) $(FLAT_SELF_TEST_TERMS_LOG); \
	if [ $$status = 0 ]; then echo "FLAT SELF-TEST FAIL: the session with TERMS $$((terms - 1)) passed"; exit 1; fi; \
	if ! grep -q "holds $$terms copies of ola_tile, not $$((terms - 1)) " $(FLAT_SELF_TEST_TERMS_LOG); then \
	  echo "FLAT SELF-TEST FAIL: the session with TERMS $$((terms - 1)) failed, but not on the tile copies"; exit 1; fi; \
	echo "FLAT SELF-TEST PASS"

flat-timing: $(FLAT_SESSIONS:%=$(FLAT_DIR)/%.status)
	@status=0; \
	for session in $(FLAT_SESSIONS); do \
	  log=$(FLAT_DIR)/$$session.log; result=$$(cat $(FLAT_DIR)/$$session.status); \
	  if [ "$$result" = 0 ] && ! grep -q '^Error' $$log && [ "$$(grep '^flat:' $$log | tail -n 1)" = "flat: $$session PASS" ]; \
	  then echo "$$session PASS"; else echo "$$session FAIL (exit $$result)"; status=1; fi; \
	  $(FLAT_SHOW) $$log | grep -v " PASS$$" | sed 's/^flat: [a-z]*_[a-z]* /  /; s/^Error/  Error/'; \
	done > $(FLAT_DIR)/summary.txt; \
	echo "flat timing: self-test"; \
	( $(FLAT_SELF_TEST_RUN) ) > $(FLAT_DIR)/self_test.out 2>&1 || status=1; \
	tail -n 1 $(FLAT_DIR)/self_test.out >> $(FLAT_DIR)/summary.txt; \
	if [ $$status = 0 ]; then echo "FLAT TIMING PASS" >> $(FLAT_DIR)/summary.txt; \
	else echo "FLAT TIMING FAIL" >> $(FLAT_DIR)/summary.txt; fi; \
	cat $(FLAT_DIR)/summary.txt; exit $$status

# A session always records its exit status, so that the summary judges every session.
$(FLAT_DIR)/%.status: flat-timing-force
	@mkdir -p $(@D)
	@rm -f $@
	@echo "flat timing: $*"
	@SIGNOFF_MODE=$(firstword $(subst _, ,$*)) FLAT_CORNER=$(lastword $(subst _, ,$*)) FLAT_SELF_TEST=0 \
	FLAT_DIR=$(@D) FLAT_PACKAGE=$(FLAT_PACKAGE) $(FLAT_STA) > $(@D)/$*.log 2>&1; echo $$? > $@

flat-timing-force:

flat-timing-self-test:
	@$(FLAT_SELF_TEST_RUN)

# HAND-OFF CHECKS
# Our own checks of the views that sign-off does not judge: the top's LEF pins against its GDS,
# database and floorplan, each level's Liberty arcs against sta on its hand-off netlist and SPEF at
# SS and FF, and each mode's hand-off SDC, read by plain sta, against the SDCs and the worst slack
# of sign-off. They judge the hand-off folders and the sign-off outputs as they stand, and a missing
# one fails by name. The self-test makes bad copies of both levels' views and passes only if each
# fails the check with its own message.
HANDOFF_CHECK_DIR = build/handoff_check
SIGNOFF_TILE_DIR = build/signoff_tile
SIGNOFF_TOP_DIR = build/signoff_top
CHECK_VIEWS = python3 scripts/check_views.py

.PHONY: tile-handoff-check top-handoff-check handoff-check-self-test

tile-handoff-check:
	$(CHECK_VIEWS) ola_tile --handoff $(HANDOFF_DIR)/ola_tile --signoff $(SIGNOFF_TILE_DIR) \
	  --scratch $(HANDOFF_CHECK_DIR)/ola_tile --jobs $(THREADS)

top-handoff-check:
	$(CHECK_VIEWS) ola_top --handoff $(HANDOFF_DIR)/ola_top --build $(TOP_DIR) --tile-dir $(TILE_DIR) \
	  --signoff $(SIGNOFF_TOP_DIR) --scratch $(HANDOFF_CHECK_DIR)/ola_top --jobs $(THREADS)

handoff-check-self-test:
	python3 tests/cases/views/bad_views.py --handoff $(HANDOFF_DIR) --top-build $(TOP_DIR) --tile-dir $(TILE_DIR) \
	  --signoff-tile $(SIGNOFF_TILE_DIR) --out $(HANDOFF_CHECK_DIR)/self_test --jobs $(THREADS)

.DEFAULT_GOAL := $(handoff_default_goal)
