# PROJECT CHECKS
RESULTS ?= build/flow/results/asap7/layton_emb/base
SCAN_NETLIST ?= $(RESULTS)/3_place.odb
SCAN_CHAINS ?= $(RESULTS)/scan_chains.txt
VIEW_RESULTS ?= $(RESULTS)
CLOCK_ODB ?= $(RESULTS)/4_cts.odb
CLOCK_SPEF_SLOW ?=
CLOCK_SPEF_FAST ?=

.PHONY: check_floorplan check_floorplan_1_2 check_floorplan_1_3 check_floorplan_2_0 check_floorplan_2_1 scan_shift clock_report

check_floorplan: place
	scripts/check_floorplan $(RESULTS)/3_place.odb --config flow/config.mk

check_floorplan_1_2: r12_place
	scripts/check_floorplan $(R12_RESULTS)/3_place.odb --config flow/config.mk

check_floorplan_1_3: r13_place
	scripts/check_floorplan $(R13_RESULTS)/3_place.odb --config flow/config.mk

# Release 2.0's placement is the trial variant's.
check_floorplan_2_0: t20_place
	scripts/check_floorplan $(T20_RESULTS)/3_place.odb --config flow/config_2_0.mk

check_floorplan_2_1: r21_place
	scripts/check_floorplan $(R21_RESULTS)/3_place.odb --config flow/config_2_1.mk

scan_shift: place
	scripts/scan_shift_sim $(SCAN_NETLIST) $(SCAN_CHAINS)

clock_report:
	scripts/clock_report $(CLOCK_ODB) --corner slow $(if $(CLOCK_SPEF_SLOW),--spef $(CLOCK_SPEF_SLOW))
	scripts/clock_report $(CLOCK_ODB) --corner fast $(if $(CLOCK_SPEF_FAST),--spef $(CLOCK_SPEF_FAST))

.PHONY: check_views

check_views:
	scripts/check_views --odb $(VIEW_RESULTS)/6_final.odb --spef $(VIEW_RESULTS)/6_final.spef --table build/views/check_views_ports.txt
