# SIGN-OFF
# signoff is the installed sign-off command. Each run gets its own folder, since a run empties it.
SIGNOFF_CONFIG = signoff/layton_emb_2_0.toml
R13_CONFIG = signoff/layton_emb_1_3.toml
BASE_CONFIG = signoff/layton_emb.toml
SIGNOFF_CORES ?= 8
# --record for a run whose figures go into runs/signoff.csv
SIGNOFF_FLAGS ?=
PLACED_ODB = build/flow/results/asap7/layton_emb/t2_0/3_place.odb

.PHONY: test early ci signoff signoff13

# The README's test command: lock, design, bench, coverage and mutants of release 2.0 (release
# 1.2.1's RTL and bench at 833.3 ps), the bench of release 1.0, and the SBY checks of tests/formal
# on release 1.2.1's RTL. Each line stops the target when it fails.
test: r121_sources
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/test
	signoff run $(BASE_CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/test_base
	tests/formal/run

early: t20_place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB) -j $(SIGNOFF_CORES) --out build/signoff/early

# CI: the test and release 2.0's placement with the early and floorplan checks, side by side, each
# in a make of its own, so that the flow's own makes stay serial. The sources are made first, and
# the later runs of their recipes find them equal. The test's log is printed when both have ended.
ci: r121_sources
	@mkdir -p build
	@$(MAKE) --no-print-directory test > build/ci_test.log 2>&1 & test=$$!; \
	$(MAKE) --no-print-directory early check_floorplan_2_0; status=$$?; \
	wait $$test; test_status=$$?; cat build/ci_test.log; \
	if [ $$test_status != 0 ]; then echo "CI FAIL: make test"; exit 1; fi; \
	if [ $$status != 0 ]; then echo "CI FAIL: release 2.0's placement, the early check or the floorplan check"; exit 1; fi; \
	echo "CI PASS"

# The whole sign-off on release 2.0's final layout, then the project's own checks. Every step runs,
# and the target fails at the end if any of them failed.
FINAL20 = $(R20_RESULTS)/6_final
signoff: release20 views20
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out build/signoff/layton_emb_2_0 || status=1; \
	scripts/scan_shift_sim $(FINAL20).odb $(R20_RESULTS)/scan_chains.txt --work build/dft/shift_2_0 || status=1; \
	scripts/scan_shift_sim $(FINAL20).odb $(R20_RESULTS)/scan_chains.txt --resets-low --work build/dft/shift_reset_2_0 || status=1; \
	scripts/scan_chains $(FINAL20).odb || status=1; \
	cat $(VIEWS20)/layton_emb_clock_slow.txt $(VIEWS20)/layton_emb_clock_fast.txt; \
	scripts/check_views --odb $(FINAL20).odb --spef $(FINAL20).spef --lef $(VIEWS20)/layton_emb.lef --models $(VIEWS20) \
		$(VIEW20_SDC) --work build/check_views_1200 --table $(VIEWS20)/check_views_ports.txt || status=1; \
	scripts/utilization $(FINAL20).odb || status=1; \
	scripts/spare_map $(FINAL20).odb || status=1; \
	scripts/reset_x_check --files $(R121_VERILOG) || status=1; \
	scripts/reset_x_check --netlist $(R20_RESULTS)/1_2_yosys.v || status=1; \
	exit $$status

# The same for release 1.3.
FINAL = build/flow/results/asap7/layton_emb/$(R13)/6_final
signoff13: release13 views
	@status=0; \
	signoff run $(R13_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out build/signoff/layton_emb_1_3 || status=1; \
	scripts/scan_shift_sim $(FINAL).odb $(R13_RESULTS)/scan_chains.txt || status=1; \
	scripts/scan_shift_sim $(FINAL).odb $(R13_RESULTS)/scan_chains.txt --resets-low --work build/dft/shift_reset || status=1; \
	scripts/scan_chains $(FINAL).odb || status=1; \
	cat build/views/layton_emb_clock_slow.txt build/views/layton_emb_clock_fast.txt; \
	$(MAKE) --no-print-directory check_views VIEW_RESULTS=$(R13_RESULTS) || status=1; \
	scripts/utilization $(FINAL).odb || status=1; \
	scripts/spare_map $(FINAL).odb || status=1; \
	scripts/reset_x_check --files $(R121_VERILOG) || status=1; \
	scripts/reset_x_check --netlist $(R13_RESULTS)/1_2_yosys.v || status=1; \
	exit $$status
