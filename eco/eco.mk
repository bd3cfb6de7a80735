# Sources of the strict build

ECO_SOURCES := build/eco

# Copy rtl/ and tests/ and apply each patch of eco/ whose files are there
# The copy is made anew each time, so a patch that no longer applies fails
# here instead of leaving a half-patched tree from an earlier run.
.PHONY: eco-sources
eco-sources:
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)
	cp -r rtl tests $(ECO_SOURCES)/
	@for patch in $(sort $(wildcard eco/*.patch)); do \
	  targets=$$(sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' $$patch); \
	  missing=0; \
	  for target in $$targets; do [ -f $(ECO_SOURCES)/$$target ] || missing=1; done; \
	  if [ -z "$$targets" ] || [ $$missing -ne 0 ]; then \
	    echo "eco-sources: skip $$patch, its files are not in $(ECO_SOURCES)"; \
	    continue; \
	  fi; \
	  echo "eco-sources: apply $$patch to" $$targets; \
	  patch -d $(ECO_SOURCES) -p1 --batch --forward --no-backup-if-mismatch --silent < $$patch \
	    || { echo "eco-sources: $$patch does not apply"; exit 1; }; \
	done
	python3 scripts/eco_design.py design.json $(ECO_SOURCES)/design.json
