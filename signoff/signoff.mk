# SIGN-OFF
# signoff is the installed sign-off command. Each run gets its own folder, since a run empties it.
SIGNOFF_CONFIG = signoff/layton_emb_2_1.toml
R20_SIGNOFF = signoff/layton_emb_2_0.toml
R13_CONFIG = signoff/layton_emb_1_3.toml
BASE_CONFIG = signoff/layton_emb.toml
SIGNOFF_CORES ?= 8
# --record for a run whose figures go into runs/signoff.csv
SIGNOFF_FLAGS ?=
PLACED_ODB = build/flow/results/asap7/layton_emb/v2_1/3_place.odb

.PHONY: test early ci signoff signoff20 signoff13 testability_env testability_case testability20

# STUCK-AT TESTABILITY
# scripts/testability imports python-sat, installed from PyPI into a venv of the build folder.
TESTABILITY_VENV = build/testability/venv
$(TESTABILITY_VENV)/bin/python:
	python3 -m venv $(TESTABILITY_VENV) && $(TESTABILITY_VENV)/bin/pip install --quiet python-sat==1.9.dev27

testability_env: $(TESTABILITY_VENV)/bin/python

# The tool on its own small case, whose verdicts were worked out by hand.
testability_case: testability_env
	scripts/testability --netlist tests/cases/testability/small.v --chains tests/cases/testability/small_chains.txt \
		--work build/testability/small --expect tests/cases/testability/expected.txt --expect-detected u_nand/Y:sa0 \
		--min-coverage 50

# Release 2.0's final netlist, for the figures before release 2.1's change. It is read where
# make release20 leaves it, and the tool fails if it is not there.
testability20: testability_env
	scripts/testability --netlist $(R20_RESULTS)/6_final.v --chains $(R20_RESULTS)/scan_chains.txt \
		--report build/testability/release_2_0.txt

# The README's test command: lock, design, bench, coverage and mutants of release 2.1 (release
# 1.2.1's bench at 833.3 ps on release 2.1's RTL), the bench of release 1.0, the SBY checks of
# tests/formal on release 1.2.1's RTL, and the proof that release 2.1's test logic leaves the
# function as it was. Each line stops the target when it fails.
test: r21_sources testability_env
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/test
	signoff run $(BASE_CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/test_base
	tests/formal/run
	tests/formal/test_logic_equiv
	$(MAKE) --no-print-directory testability_case

early: r21_place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB) -j $(SIGNOFF_CORES) --out build/signoff/early

# CI: the test and release 2.1's placement with the early and floorplan checks, side by side, each
# in a make of its own, so that the flow's own makes stay serial. The sources are made first, and
# the later runs of their recipes find them equal. The test's log is printed when both have ended.
ci: r21_sources
	@mkdir -p build
	@$(MAKE) --no-print-directory test > build/ci_test.log 2>&1 & test=$$!; \
	$(MAKE) --no-print-directory early check_floorplan_2_1; status=$$?; \
	wait $$test; test_status=$$?; cat build/ci_test.log; \
	if [ $$test_status != 0 ]; then echo "CI FAIL: make test"; exit 1; fi; \
	if [ $$status != 0 ]; then echo "CI FAIL: release 2.1's placement, the early check or the floorplan check"; exit 1; fi; \
	echo "CI PASS"

# The whole sign-off on release 2.1's final layout, then the project's own checks: shift, capture
# and reset simulations, chains, clock reports, views, utilization, spares, the stuck-at
# testability estimate and the outline figure. Every step runs, and the target fails at the end if
# any of them failed.
FINAL21 = $(R21_RESULTS)/6_final
TESTABILITY = build/testability
signoff: release21 views21 testability_env
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out build/signoff/layton_emb_2_1 || status=1; \
	scripts/scan_shift_sim $(FINAL21).odb $(R21_RESULTS)/scan_chains.txt --work build/dft/shift_2_1 || status=1; \
	scripts/scan_shift_sim $(FINAL21).odb $(R21_RESULTS)/scan_chains.txt --resets-low --work build/dft/shift_reset_2_1 || status=1; \
	scripts/capture_sim $(FINAL21).odb $(R21_RESULTS)/scan_chains.txt --work build/dft/capture_2_1 || status=1; \
	scripts/capture_sim $(FINAL21).odb $(R21_RESULTS)/scan_chains.txt --resets-low --work build/dft/capture_reset_2_1 || status=1; \
	scripts/scan_chains $(FINAL21).odb || status=1; \
	cat $(VIEWS21)/layton_emb_clock_slow.txt $(VIEWS21)/layton_emb_clock_fast.txt; \
	scripts/check_views --odb $(FINAL21).odb --spef $(FINAL21).spef --lef $(VIEWS21)/layton_emb.lef --models $(VIEWS21) \
		$(foreach model,$(VIEW21_MODELS),--model $(model)) $(VIEW21_SDC) --work build/check_views_2_1 \
		--table $(VIEWS21)/check_views_ports.txt || status=1; \
	scripts/utilization $(FINAL21).odb || status=1; \
	scripts/spare_map $(FINAL21).odb || status=1; \
	scripts/reset_x_check --files $(R21_VERILOG) || status=1; \
	scripts/reset_x_check --netlist $(R21_RESULTS)/1_2_yosys.v || status=1; \
	mkdir -p $(TESTABILITY); \
	scripts/testability --netlist $(FINAL21).v --chains $(R21_RESULTS)/scan_chains.txt \
		--report $(TESTABILITY)/release_2_1.txt || status=1; \
	cat $(R21_RESULTS)/outline.txt; \
	exit $$status

# The same for release 2.0.
FINAL20 = $(R20_RESULTS)/6_final
signoff20: release20 views20
	@status=0; \
	signoff run $(R20_SIGNOFF) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out build/signoff/layton_emb_2_0 || status=1; \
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
