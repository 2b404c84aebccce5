# grinnell-qrd build

PYTHON ?= python3
SIGNOFF ?= signoff
NUM_CORES ?= 8
export NUM_CORES

STAGE = $(PYTHON) flow/stage.py
ENGINE_RESULTS = build/flow/qrd_engine/results
TOP_RESULTS = build/flow/grinnell_qrd/results
CI_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: help designs views derate \
  engine-synth engine-floorplan engine-gpl engine-place engine-cts engine-grt engine-route engine-eco engine-finish \
  engine-abstract engine-abstract_place engine-abstract_cts engine-check engine-handoff engine-signoff top-handoff \
  top-build top-synth top-floorplan top-gpl top-place top-cts top-grt top-route top-eco top-finish top-check \
  early ci model unit signoff handoff check-views clock-latency

# The top starts from the engine's final abstract, or from its placement or
# clock tree (ENGINE_VIEW=abstract_place or abstract_cts) while the engine is
# not routed yet.
ENGINE_VIEW ?= abstract

help:
	@echo "targets: engine-synth engine-floorplan engine-place engine-cts engine-grt engine-route engine-eco engine-finish"
	@echo "         engine-abstract engine-abstract_place engine-check"
	@echo "         top-synth top-floorplan top-place top-cts top-grt top-route top-eco top-finish top-check"
	@echo "         early ci model unit designs views derate handoff check-views clock-latency"

# Design file lists, kit views and derates
designs:
	$(PYTHON) scripts/design_files.py

views:
	$(PYTHON) flow/sram_views.py

derate:
	$(PYTHON) scripts/derate_ratio.py

# Engine partition
engine-synth: views
	$(STAGE) qrd_engine synth

engine-floorplan: engine-synth
	$(STAGE) qrd_engine floorplan

engine-gpl: engine-floorplan
	$(STAGE) qrd_engine gpl

engine-place: engine-gpl
	$(STAGE) qrd_engine place

engine-cts: engine-place
	$(STAGE) qrd_engine cts

engine-grt: engine-cts
	$(STAGE) qrd_engine grt

engine-route: engine-grt
	$(STAGE) qrd_engine route

engine-eco: engine-route
	$(STAGE) qrd_engine eco

engine-finish: engine-eco
	$(STAGE) qrd_engine finish

engine-abstract: engine-finish
	$(STAGE) qrd_engine abstract

engine-abstract_place: engine-place
	$(STAGE) qrd_engine abstract_place

engine-abstract_cts: engine-cts
	$(STAGE) qrd_engine abstract_cts

engine-check: engine-gpl
	$(STAGE) qrd_engine check

# Top level
top-synth: views
	$(STAGE) grinnell_qrd synth

top-floorplan: top-synth engine-$(ENGINE_VIEW)
	$(STAGE) grinnell_qrd floorplan

top-gpl: top-floorplan
	$(STAGE) grinnell_qrd gpl

top-place: top-gpl
	$(STAGE) grinnell_qrd place

top-cts: top-place
	$(STAGE) grinnell_qrd cts

top-grt: top-cts
	$(STAGE) grinnell_qrd grt

top-route: top-grt
	$(STAGE) grinnell_qrd route

top-eco: top-route
	$(STAGE) grinnell_qrd eco

top-finish: top-eco
	$(STAGE) grinnell_qrd finish

# The top's floorplan and scan check reads its detailed placement, since its
# soft keep-outs (buffers only) are judged on legal places
top-check: top-place
	QRD_CHECK_DB=$(CURDIR)/$(TOP_RESULTS)/3_place.odb $(STAGE) grinnell_qrd check

# Constraints and taps of both levels before routing
early: engine-gpl top-synth
	$(SIGNOFF) run -j $(NUM_CORES) signoff/qrd_engine.toml --early $(ENGINE_RESULTS)/3_3_place_gp.odb
	$(SIGNOFF) run -j $(NUM_CORES) signoff/grinnell_qrd.toml --early $(TOP_RESULTS)/1_2_yosys.v

# Hand-off views of both levels
handoff: engine-handoff top-handoff

engine-handoff: engine-abstract
	$(STAGE) qrd_engine handoff

# The top's timing models are written with the engine's, so its hand-off
# waits for both the top's layout and the engine's views.
top-build: engine-abstract
	$(MAKE) --no-print-directory top-finish ENGINE_VIEW=abstract

top-handoff: top-build engine-handoff
	$(STAGE) grinnell_qrd handoff

# Load the hand-off views in OpenROAD, time them against the sign-off
# figures, and validate each timing model against its netlist. Both targets
# take another folder from QRD_HANDOFF_DIR.
QRD_HANDOFF_DIR ?= build/handoff
export QRD_HANDOFF_DIR

check-views: clock-latency
	$(PYTHON) scripts/check_views.py --views $(QRD_HANDOFF_DIR)

# The clock latency of both finished levels in each mode at ss, tt and ff,
# one corner in a session, from the earliest and the latest sink, to compare
# with the clock tree paths of their timing models
clock-latency:
	$(STAGE) qrd_engine latency
	$(STAGE) grinnell_qrd latency

# The engine's sign-off, with its verdict kept for the signoff target. It
# runs beside the top's build, which needs only the engine's views.
ENGINE_SIGNOFF_JOBS ?= 4
# The top's sign-off leaves a few cores to the checks that run beside it
TOP_SIGNOFF_JOBS ?= $(shell n=$(NUM_CORES); echo $$(( n > 4 ? n - 3 : n )))

engine-signoff: engine-handoff
	@mkdir -p build/signoff
	@rm -f build/signoff/qrd_engine.status
	@echo "[qrd_engine signoff] running, log build/signoff/qrd_engine.run.log"
	@$(SIGNOFF) run -j $(ENGINE_SIGNOFF_JOBS) signoff/qrd_engine.toml > build/signoff/qrd_engine.run.log 2>&1; \
	  echo $$? > build/signoff/qrd_engine.status; \
	  echo "[qrd_engine signoff] exit $$(cat build/signoff/qrd_engine.status)"

# Both levels from a clean checkout to GDS, their sign-off, and the project's
# own checks. Every step runs, and the target fails at the end if one failed.
# The top's floorplan and scan check reads its placement, and the scan,
# four-state and bank latency runs read only the final netlists and the RTL,
# so they run beside the top's sign-off (their output is kept in
# build/signoff/checks.log); flat timing reads the sign-off's extraction and
# runs after it.
signoff:
	@failed=""; \
	$(MAKE) --no-print-directory -j2 engine-signoff top-handoff || failed="$$failed build"; \
	tail -n 40 build/signoff/qrd_engine.run.log; \
	[ "$$(cat build/signoff/qrd_engine.status 2>/dev/null)" = 0 ] || failed="$$failed qrd_engine"; \
	rm -f build/signoff/checks.log build/signoff/checks.failed; \
	( for check in "Makefile top-check top_check" "scan.mk scan scan_shift" "verify.mk fourstate fourstate" "verify.mk latency latency"; do \
	    set -- $$check; \
	    $(MAKE) --no-print-directory -f $$1 $$2 >> build/signoff/checks.log 2>&1 || echo " $$3" >> build/signoff/checks.failed; \
	  done; echo done >> build/signoff/checks.ended ) & \
	$(SIGNOFF) run -j $(TOP_SIGNOFF_JOBS) signoff/grinnell_qrd.toml || failed="$$failed grinnell_qrd"; \
	$(PYTHON) scripts/flat_timing.py || failed="$$failed flat_timing"; \
	wait; \
	cat build/signoff/checks.log; \
	[ -f build/signoff/checks.ended ] || failed="$$failed checks"; \
	rm -f build/signoff/checks.ended; \
	[ ! -f build/signoff/checks.failed ] || failed="$$failed$$(tr -d '\n' < build/signoff/checks.failed)"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every level and check passed"

# Continuous integration
ci: views
	@echo "== ci: design file lists"
	$(PYTHON) scripts/design_files.py --check
	@echo "== ci: sign-off checks $(CI_CHECKS) on the top level"
	$(SIGNOFF) run -j $(NUM_CORES) signoff/grinnell_qrd.toml --only $(CI_CHECKS) --out build/signoff/ci-grinnell_qrd
	@echo "== ci: qrd_engine through global placement"
	$(MAKE) --no-print-directory engine-gpl
	@echo "== ci: floorplan and scan check of qrd_engine"
	$(MAKE) --no-print-directory engine-check
	@echo "== ci: grinnell_qrd synthesis"
	$(MAKE) --no-print-directory top-synth
	@echo "== ci: early sign-off of both levels"
	$(MAKE) --no-print-directory early
	@echo "== ci: done"

# Models and unit benches
model:
	$(MAKE) -C model/murphi

unit:
	$(MAKE) -C tests/unit
