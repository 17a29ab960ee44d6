# SIGN-OFF
# signoff is the installed sign-off command. Each run gets its own folder, since a run empties it.
SIGNOFF_CONFIG = signoff/layton_emb.toml
SIGNOFF_CORES ?= 8
PLACED_ODB = build/flow/results/asap7/layton_emb/base/3_place.odb

.PHONY: test early ci signoff

# The README's test command: lock, design, bench, coverage and mutants.
test:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/test

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB) -j $(SIGNOFF_CORES) --out build/signoff/early

ci: test early check_floorplan
	@echo "CI PASS"

# The whole sign-off on the final layout, then the project's own checks.
signoff: final
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out build/signoff/layton_emb
	$(MAKE) --no-print-directory scan_shift SCAN_NETLIST=build/flow/results/asap7/layton_emb/base/6_final.odb
	$(MAKE) --no-print-directory clock_report CLOCK_ODB=build/flow/results/asap7/layton_emb/base/6_final.odb
	scripts/reset_x_check
	scripts/reset_x_check --netlist build/flow/results/asap7/layton_emb/base/1_2_yosys.v
