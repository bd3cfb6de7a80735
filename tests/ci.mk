# Continuous integration

SIGNOFF_JOBS ?= 8

.PHONY: ci ci-function ci-strict ci-flow ci-views ci-early ci-floorplan ci-cases

ci: ci-function ci-strict activity ci-flow ci-early ci-floorplan ci-cases
	@echo "ci: all steps passed"

# Bench and mutants at both levels
ci-function:
	signoff run signoff/rvu_lane.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/ci_lane_function
	signoff run signoff/rvu_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/ci_top_function

# Bench and mutants of the strict build, on the patched copy of the sources
ci-strict: eco-sources
	signoff run signoff/rvu_top_strict.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/ci_strict_function

# Flow through placement and spare cells of the partition and synthesis of
# the top; the placement stage stops on an unconstrained endpoint or a
# constraint that matches nothing, the spare stage on a register query that
# matches too few registers
ci-flow:
	$(MAKE) lane-spares top-synth

# Partition views from the placed database, for the top's early check
CI_VIEWS := build/ci/lane_views

ci-views: ci-flow
	@mkdir -p $(CI_VIEWS)
	for view in lef SS TT FF; do \
	  LEVEL=rvu_lane VIEW=$$view OUTPUT=$(CI_VIEWS) $(OPENROAD) -no_init -exit tests/floorplan/lane_views.tcl > build/ci/lane_views_$$view.log 2>&1 || { tail -20 build/ci/lane_views_$$view.log; exit 1; }; \
	done

# Constraints at every mode and corner before routing
ci-early: ci-views
	signoff run signoff/rvu_lane.toml --early build/rvu_lane/place.odb --out build/signoff/ci_lane_early
	signoff run signoff/rvu_top.toml --early build/rvu_top/synth.v -D lane_views=$(CI_VIEWS) --out build/signoff/ci_top_early

# Floorplan rules on the placed partition, and once on a planted bad floorplan
ci-floorplan: ci-flow
	LEVEL=rvu_lane DATABASE=build/rvu_lane/place.odb $(OPENROAD) -no_init -exit tests/floorplan/check_floorplan.tcl
	@mkdir -p build/ci
	DATABASE=build/rvu_lane/place.odb OUTPUT=build/ci/broken_lane.odb $(OPENROAD) -no_init -exit tests/floorplan/break_floorplan.tcl
	@if LEVEL=rvu_lane DATABASE=build/ci/broken_lane.odb $(OPENROAD) -no_init -exit tests/floorplan/check_floorplan.tcl > build/ci/broken_lane.log 2>&1; then \
	  echo "ci: the floorplan check passed a planted bad floorplan"; exit 1; \
	else \
	  grep -E "FAIL" build/ci/broken_lane.log; echo "ci: the floorplan check failed the planted bad floorplan, as it must"; \
	fi

# Own checks on small netlists with spare cells, passing and failing cases
ci-cases:
	tests/cases/check_cases.sh

# Clock gate and memory activity on the RTL (about a minute)
.PHONY: activity
activity:
	tests/bench/activity.sh

# Forwarding proof of the partition, outside CI (about 20 minutes on 4 processes)
.PHONY: formal
formal:
	sby -j 4 -f tests/formal/rvu_lane_forward.sby --prefix build/formal/rvu_lane_forward
