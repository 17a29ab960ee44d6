FLOW_HOME ?= /opt/orfs/flow
FLOW_VARIANT ?= base
BUILD = build/flow
RESULTS = $(BUILD)/results/asap7/layton_emb/$(FLOW_VARIANT)
STAMPS = $(BUILD)/stamps/$(FLOW_VARIANT)

# The platform overwrites DONT_USE_CELLS, so the list is given here. DFFHQx4 has no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	FLOW_VARIANT=$(FLOW_VARIANT) DONT_USE_CELLS="$(DONT_USE)"

RTL = $(sort $(wildcard rtl/*.sv))
SDC = constraints/func.sdc constraints/shift.sdc

YOSYS_INPUTS = $(RTL) flow/config.mk flow/canonicalize.tcl flow/synth.tcl
FLOORPLAN_INPUTS = flow/outline.tcl flow/floorplan.tcl flow/macros.tcl flow/pdn.tcl flow/scan_swap.tcl
PLACE_INPUTS = flow/pins.tcl flow/post_place.tcl flow/scan_stitch.tcl
CTS_INPUTS = flow/config.mk flow/cts.tcl flow/post_cts.tcl constraints/func.sdc
GRT_INPUTS = flow/config.mk flow/grt.tcl
ROUTE_INPUTS = flow/config.mk
ECO_INPUTS = flow/config.mk flow/eco.tcl
FINAL_INPUTS = flow/config.mk flow/final.tcl

.PHONY: all synth floorplan place cts grt route eco final views units images routed_image clean_flow
all: release13

-include model/model.mk
-include scripts/checks.mk

# STAGES
# A stage runs when the hash of its inputs, its settings and the stage before it differs from the
# hash in its stamp. File dates are not used, since a new checkout gives every file a new date.
define stage_hash
cat $(STAMPS)/$(1) 2>/dev/null; echo '$(DONT_USE) $(FLOW_VARIANT)'; cat $(2) | sha256sum
endef

define run_stage
@mkdir -p $(STAMPS)
@hash=$$( ( $(call stage_hash,$(1),$(2)) ) | sha256sum | cut -d' ' -f1 ); \
if [ "$$hash" = "$$(cat $(STAMPS)/$(3) 2>/dev/null)" ]; then \
	echo "$(3): up to date"; \
else \
	rm -f $(STAMPS)/$(3) && $(4) && echo $$hash > $(STAMPS)/$(3); \
fi
endef

# A change of constraints alone reloads the netlist without running Yosys again.
synth:
	$(call run_stage,none,$(YOSYS_INPUTS),yosys,$(ORFS) do-yosys-canonicalize do-yosys)
	$(call run_stage,yosys,$(SDC),synth,cp constraints/func.sdc $(RESULTS)/1_2_yosys.sdc && $(ORFS) do-1_synth)

floorplan: synth
	$(call run_stage,synth,$(FLOORPLAN_INPUTS),floorplan,\
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/outline.tcl RUN_LOG_NAME_STEM=2_0_outline && $(ORFS) do-floorplan)

place: floorplan
	$(call run_stage,floorplan,$(PLACE_INPUTS),place,$(ORFS) do-place)

cts: place
	$(call run_stage,place,$(CTS_INPUTS),cts,$(ORFS) do-cts)

grt: cts
	$(call run_stage,cts,$(GRT_INPUTS),grt,$(ORFS) do-grt)

route: grt
	$(call run_stage,grt,$(ROUTE_INPUTS),route,$(ORFS) do-5_2_route && cp $(RESULTS)/5_2_route.odb $(RESULTS)/5_2_route_pre_eco.odb)

# The ECO repairs what the extracted routed database still misses, and routes the changed nets again
# before the fill.
eco: route
	$(call run_stage,route,$(ECO_INPUTS),eco,\
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_2_eco_extract ECO_PHASE=extract && \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_2_eco ECO_PHASE=repair && \
		$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc)

final: eco
	$(call run_stage,eco,$(FINAL_INPUTS),final,$(ORFS) do-finish do-gds)

# RELEASE 1.1 SOURCES
# Release 1.1 adds READ_LIMIT by a functional ECO on the routed database of release 1.0. The RTL and
# tests of release 1.0 stay as they are, and the change is the patches in eco/, applied to a copy.
ECO_SOURCES = build/eco
ECO_RTL = $(addprefix $(ECO_SOURCES)/,$(RTL))
ECO_VERILOG = $(addprefix $(CURDIR)/,$(filter %_pkg.sv,$(ECO_RTL)) $(filter-out %_pkg.sv,$(ECO_RTL)))

.PHONY: eco_sources
# The copy is made beside the old one and then synchronized by content, so that a run reading the
# old copy never finds a file missing.
# Each run patches a copy of its own (a folder named by the shell's process id), so that two makes
# side by side (make ci) never share it, and rsync then rewrites only files whose content differs.
eco_sources:
	@new=$(ECO_SOURCES).new.$$$$ && rm -rf $$new && mkdir -p $$new $(ECO_SOURCES) && \
	cp -r rtl tb model $$new/ && \
	for patch in $(sort $(wildcard eco/*.patch)); do \
		echo "patch $$patch"; patch -d $$new -p1 -s --no-backup-if-mismatch < $$patch || exit 1; \
	done && \
	rsync -rc --delete $$new/ $(ECO_SOURCES)/ && rm -rf $$new

# RELEASE 1.1
# The new RTL is synthesized with the flow's settings, flow/patch.py carries what differs into a copy
# of the routed database, and the ECO stage routes the patch, repairs it on extracted parasitics and
# routes the repair before fill and finish. No floorplan, placement or clock tree stage runs again.
RELEASE = v1_1
RELEASE_RESULTS = $(BUILD)/results/asap7/layton_emb/$(RELEASE)
RELEASE_LOGS = $(BUILD)/logs/asap7/layton_emb/$(RELEASE)
RELEASE_STAMPS = $(BUILD)/stamps/$(RELEASE)
ORFS_RELEASE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	FLOW_VARIANT=$(RELEASE) DONT_USE_CELLS="$(DONT_USE)" VERILOG_FILES="$(ECO_VERILOG)"
RELEASE_YOSYS_INPUTS = $(ECO_RTL) flow/config.mk flow/canonicalize.tcl flow/synth.tcl
PATCH_INPUTS = flow/patch.py $(STAMPS)/eco
PATCH_ROUTE_INPUTS = flow/config.mk flow/eco_route.tcl
REPAIR_INPUTS = flow/config.mk flow/eco_repair.tcl flow/eco_route.tcl

define release_stage
@mkdir -p $(RELEASE_STAMPS)
@hash=$$( ( cat $(RELEASE_STAMPS)/$(1) 2>/dev/null; echo '$(DONT_USE) $(RELEASE)'; cat $(2) | sha256sum ) | sha256sum | cut -d' ' -f1 ); \
if [ "$$hash" = "$$(cat $(RELEASE_STAMPS)/$(3) 2>/dev/null)" ]; then \
	echo "$(RELEASE) $(3): up to date"; \
else \
	rm -f $(RELEASE_STAMPS)/$(3) && $(4) && echo $$hash > $(RELEASE_STAMPS)/$(3); \
fi
endef

.PHONY: release_synth patch patch_route release_eco release_vt release
release_synth: eco_sources
	$(call release_stage,none,$(RELEASE_YOSYS_INPUTS),yosys,$(ORFS_RELEASE) do-yosys-canonicalize do-yosys)

patch: release_synth eco
	$(call release_stage,yosys,$(PATCH_INPUTS),patch,\
		mkdir -p $(RELEASE_LOGS) && cp $(RESULTS)/5_1_grt.sdc $(RELEASE_RESULTS)/ && \
		openroad -python -exit flow/patch.py --start $(RESULTS)/5_2_route.odb \
			--start-netlist $(RESULTS)/1_2_yosys.v --netlist $(RELEASE_RESULTS)/1_2_yosys.v \
			--chains $(RESULTS)/scan_chains.txt --out $(RELEASE_RESULTS)/5_2_patch.odb \
			--chains-out $(RELEASE_RESULTS)/scan_chains.txt > $(RELEASE_LOGS)/5_2_patch.log 2>&1 || \
		{ tail -n 20 $(RELEASE_LOGS)/5_2_patch.log; exit 1; })

# The routing round holds every other wire and routes the patch's nets, with the held nets whose
# lower-layer wires cross the patch's cells or touch a pin that the patch moved.
patch_route: patch
	$(call release_stage,patch,$(PATCH_ROUTE_INPUTS),patch_route,\
		$(ORFS_RELEASE) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_2_patch_route \
			ECO_ROUTE_INPUT=$(CURDIR)/$(RELEASE_RESULTS)/5_2_patch.odb ECO_ROUTE_OUTPUT=$(CURDIR)/$(RELEASE_RESULTS)/5_2_patch_route.odb \
			ECO_ROUTE_CELLS=$(CURDIR)/$(RELEASE_RESULTS)/5_2_patch.cells.txt)

# Repair on the routed patch's extracted wires, a routing round for what the repair changed, and fill.
release_eco: patch_route
	$(call release_stage,patch_route,$(REPAIR_INPUTS),eco,\
		$(ORFS_RELEASE) run RUN_SCRIPT=$(CURDIR)/flow/eco_repair.tcl RUN_LOG_NAME_STEM=5_2_repair_extract ECO_PHASE=extract && \
		$(ORFS_RELEASE) run RUN_SCRIPT=$(CURDIR)/flow/eco_repair.tcl RUN_LOG_NAME_STEM=5_2_repair ECO_PHASE=repair && \
		$(ORFS_RELEASE) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_2_repair_route \
			ECO_ROUTE_INPUT=$(CURDIR)/$(RELEASE_RESULTS)/5_2_repair.odb ECO_ROUTE_OUTPUT=$(CURDIR)/$(RELEASE_RESULTS)/5_2_route.odb \
			ECO_ROUTE_CELLS=$(CURDIR)/$(RELEASE_RESULTS)/5_2_repair.cells.txt && \
		$(ORFS_RELEASE) do-5_3_fillcell do-5_route do-5_route.sdc)

# The routing rounds moved wires of the start's critical paths. Their last setup misses are mended
# on the routed, filled database by swapping LVT cells to SLVT, which keeps every wire. A decap
# that fill put over a routed M1 shape is then replaced by plain fillers.
release_vt: release_eco
	$(call release_stage,eco,flow/config.mk flow/eco_vt.tcl flow/eco_vt_apply.py flow/eco_decap.py,vt,\
		$(ORFS_RELEASE) run RUN_SCRIPT=$(CURDIR)/flow/eco_vt.tcl RUN_LOG_NAME_STEM=5_4_vt_extract ECO_PHASE=extract && \
		$(ORFS_RELEASE) run RUN_SCRIPT=$(CURDIR)/flow/eco_vt.tcl RUN_LOG_NAME_STEM=5_4_vt ECO_PHASE=swap && \
		openroad -python -exit flow/eco_vt_apply.py $(RELEASE_RESULTS)/5_3_fillcell.odb $(RELEASE_RESULTS)/5_4_vt_swaps.txt \
			$(RELEASE_RESULTS)/5_route.odb > $(RELEASE_LOGS)/5_4_vt_apply.log 2>&1 || { tail -n 5 $(RELEASE_LOGS)/5_4_vt_apply.log; exit 1; } && \
		openroad -python -exit flow/eco_decap.py $(RELEASE_RESULTS)/5_route.odb $(RELEASE_RESULTS)/5_route.odb \
			> $(RELEASE_LOGS)/5_4_decap.log 2>&1 || { tail -n 5 $(RELEASE_LOGS)/5_4_decap.log; exit 1; })

release: release_vt
	$(call release_stage,vt,$(FINAL_INPUTS),final,$(ORFS_RELEASE) do-finish do-gds)

# RELEASE 1.2
# Release 1.1's design laid out again from synthesis, with spare cells in its base layers. Its
# synthesis is release 1.1's (the same RTL from build/eco with the same settings), copied from the
# v1_1 variant, and every later stage runs the main flow's own scripts in a variant of its own, so
# that no stage of release 1.0 or 1.1 changes its inputs. The spare stage comes between global and
# detailed placement, and its database is saved.
R12 = v1_2
R12_RESULTS = $(BUILD)/results/asap7/layton_emb/$(R12)
R12_LOGS = $(BUILD)/logs/asap7/layton_emb/$(R12)
R12_STAMPS = $(BUILD)/stamps/$(R12)
ORFS_R12 = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	FLOW_VARIANT=$(R12) DONT_USE_CELLS="$(DONT_USE)" VERILOG_FILES="$(ECO_VERILOG)"
SPARE_INPUTS = flow/spares.py

define r12_stage
@mkdir -p $(R12_STAMPS)
@hash=$$( ( cat $(R12_STAMPS)/$(1) 2>/dev/null; echo '$(DONT_USE) $(R12)'; cat $(2) | sha256sum ) | sha256sum | cut -d' ' -f1 ); \
if [ "$$hash" = "$$(cat $(R12_STAMPS)/$(3) 2>/dev/null)" ]; then \
	echo "$(R12) $(3): up to date"; \
else \
	rm -f $(R12_STAMPS)/$(3) && $(4) && echo $$hash > $(R12_STAMPS)/$(3); \
fi
endef

.PHONY: r12_synth r12_floorplan r12_global_place spares r12_place r12_cts r12_grt r12_route
r12_synth: release_synth
	$(call r12_stage,none,$(RELEASE_STAMPS)/yosys $(SDC),synth,\
		mkdir -p $(R12_RESULTS) $(R12_LOGS) && \
		cp $(RELEASE_RESULTS)/1_2_yosys.v $(RELEASE_RESULTS)/mem.json $(R12_RESULTS)/ && \
		cp constraints/func.sdc $(R12_RESULTS)/1_2_yosys.sdc && $(ORFS_R12) do-1_synth)

r12_floorplan: r12_synth
	$(call r12_stage,synth,$(FLOORPLAN_INPUTS),floorplan,\
		$(ORFS_R12) run RUN_SCRIPT=$(CURDIR)/flow/outline.tcl RUN_LOG_NAME_STEM=2_0_outline && $(ORFS_R12) do-floorplan)

# Global placement with scan stitching; the spare stage reads the copy that it keeps.
r12_global_place: r12_floorplan
	$(call r12_stage,floorplan,$(PLACE_INPUTS),global_place,\
		$(ORFS_R12) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp && \
		cp $(R12_RESULTS)/3_3_place_gp.odb $(R12_RESULTS)/3_3_place_gp_nospares.odb)

# Spare clusters at places found by query on the global placement, tied and marked dont_touch
# (flops stay free for the tree builder). The placement's repair and legalization follow.
spares: r12_global_place
	$(call r12_stage,global_place,$(SPARE_INPUTS),spares,\
		openroad -python -exit -no_init flow/spares.py --input $(R12_RESULTS)/3_3_place_gp_nospares.odb \
			--output $(R12_RESULTS)/3_3_spares.odb > $(R12_LOGS)/3_3_spares.log 2>&1 || \
		{ tail -n 20 $(R12_LOGS)/3_3_spares.log; exit 1; } && \
		cp $(R12_RESULTS)/3_3_spares.odb $(R12_RESULTS)/3_3_place_gp.odb)

r12_place: spares
	$(call r12_stage,spares,flow/config.mk,place,\
		$(ORFS_R12) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)

r12_cts: r12_place
	$(call r12_stage,place,$(CTS_INPUTS),cts,$(ORFS_R12) do-cts)

r12_grt: r12_cts
	$(call r12_stage,cts,$(GRT_INPUTS),grt,$(ORFS_R12) do-grt)

r12_route: r12_grt
	$(call r12_stage,grt,$(ROUTE_INPUTS),route,$(ORFS_R12) do-5_2_route && cp $(R12_RESULTS)/5_2_route.odb $(R12_RESULTS)/5_2_route_pre_eco.odb)

# The routed database's repair on extracted wires, a routing round for what it changed that holds
# every other wire (the main flow's own round walks every region of the die again, see route-3),
# and fill. Then the Vt swap for the last setup misses and the decap check, as in release 1.1, and
# the finish.
R12_ECO_INPUTS = flow/config.mk flow/route_repair.tcl flow/eco_route.tcl
r12_eco: r12_route
	$(call r12_stage,route,$(R12_ECO_INPUTS),eco,\
		$(ORFS_R12) run RUN_SCRIPT=$(CURDIR)/flow/route_repair.tcl RUN_LOG_NAME_STEM=5_2_eco_extract ECO_PHASE=extract && \
		$(ORFS_R12) run RUN_SCRIPT=$(CURDIR)/flow/route_repair.tcl RUN_LOG_NAME_STEM=5_2_eco ECO_PHASE=repair && \
		$(ORFS_R12) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_2_repair_route \
			ECO_ROUTE_INPUT=$(CURDIR)/$(R12_RESULTS)/5_2_repair.odb ECO_ROUTE_OUTPUT=$(CURDIR)/$(R12_RESULTS)/5_2_route.odb \
			ECO_ROUTE_CELLS=$(CURDIR)/$(R12_RESULTS)/5_2_repair.cells.txt && \
		$(ORFS_R12) do-5_3_fillcell do-5_route do-5_route.sdc)

r12_vt: r12_eco
	$(call r12_stage,eco,flow/config.mk flow/eco_vt.tcl flow/eco_vt_apply.py flow/eco_decap.py,vt,\
		$(ORFS_R12) run RUN_SCRIPT=$(CURDIR)/flow/eco_vt.tcl RUN_LOG_NAME_STEM=5_4_vt_extract ECO_PHASE=extract && \
		$(ORFS_R12) run RUN_SCRIPT=$(CURDIR)/flow/eco_vt.tcl RUN_LOG_NAME_STEM=5_4_vt ECO_PHASE=swap && \
		openroad -python -exit flow/eco_vt_apply.py $(R12_RESULTS)/5_3_fillcell.odb $(R12_RESULTS)/5_4_vt_swaps.txt \
			$(R12_RESULTS)/5_route.odb > $(R12_LOGS)/5_4_vt_apply.log 2>&1 || { tail -n 5 $(R12_LOGS)/5_4_vt_apply.log; exit 1; } && \
		openroad -python -exit flow/eco_decap.py $(R12_RESULTS)/5_route.odb $(R12_RESULTS)/5_route.odb \
			> $(R12_LOGS)/5_4_decap.log 2>&1 || { tail -n 5 $(R12_LOGS)/5_4_decap.log; exit 1; })

.PHONY: r12_eco r12_vt release12
release12: r12_vt
	$(call r12_stage,vt,$(FINAL_INPUTS),final,$(ORFS_R12) do-finish do-gds)

# RELEASE 1.2.1
# STATUS.response_error, fixed in metal alone on release 1.2's spare cells. Its RTL and tests are the
# patches in eco/response_error/, applied to a copy of release 1.1's sources, so that the sources of
# releases 1.0, 1.1 and 1.2 stay as they are. Its synthesis (files.synth of its sign-off) runs with
# the flow's settings in a variant of its own.
R121 = v1_2_1
R121_SOURCES = build/eco121
R121_RTL = $(addprefix $(R121_SOURCES)/,$(RTL))
R121_VERILOG = $(addprefix $(CURDIR)/,$(filter %_pkg.sv,$(R121_RTL)) $(filter-out %_pkg.sv,$(R121_RTL)))
R121_RESULTS = $(BUILD)/results/asap7/layton_emb/$(R121)
R121_LOGS = $(BUILD)/logs/asap7/layton_emb/$(R121)
R121_STAMPS = $(BUILD)/stamps/$(R121)
ORFS_R121 = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	FLOW_VARIANT=$(R121) DONT_USE_CELLS="$(DONT_USE)" VERILOG_FILES="$(R121_VERILOG)"

define r121_stage
@mkdir -p $(R121_STAMPS)
@hash=$$( ( cat $(R121_STAMPS)/$(1) 2>/dev/null; echo '$(DONT_USE) $(R121)'; cat $(2) | sha256sum ) | sha256sum | cut -d' ' -f1 ); \
if [ "$$hash" = "$$(cat $(R121_STAMPS)/$(3) 2>/dev/null)" ]; then \
	echo "$(R121) $(3): up to date"; \
else \
	rm -f $(R121_STAMPS)/$(3) && $(4) && echo $$hash > $(R121_STAMPS)/$(3); \
fi
endef

.PHONY: r121_sources r121_synth
r121_sources: eco_sources
	@new=$(R121_SOURCES).new.$$$$ && rm -rf $$new && mkdir -p $$new $(R121_SOURCES) && \
	cp -r $(ECO_SOURCES)/rtl $(ECO_SOURCES)/tb $(ECO_SOURCES)/model $$new/ && \
	for patch in $(sort $(wildcard eco/response_error/*.patch)); do \
		echo "patch $$patch"; patch -d $$new -p1 -s --no-backup-if-mismatch < $$patch || exit 1; \
	done && \
	rsync -rc --delete $$new/ $(R121_SOURCES)/ && rm -rf $$new

r121_synth: r121_sources
	$(call r121_stage,none,$(R121_RTL) flow/config.mk flow/canonicalize.tcl flow/synth.tcl,yosys,\
		$(ORFS_R121) do-yosys-canonicalize do-yosys)

# The fix on release 1.2's final database. flow/spare_fix.py connects the spares that the mapping
# file names. A net routed again whole loses its wire, and a net that only gained loads keeps it.
# flow/fix_route.py writes the scratch design, in which each such net's new pins form a branch net
# anchored on a stretch of its old wire, release 1.1's held-wire round (flow/eco_route.tcl, phase
# scratch) routes every net without a wire on M2 to M4 with every other wire held, and the routed
# wires are spliced into the fix's database. The final report and the GDS follow.
R121_FIX_FORM = flow/response_error_fix.toml
R121_FIX_INPUTS = flow/spare_fix.py flow/fix_route.py $(R121_FIX_FORM) flow/eco_route.tcl flow/config.mk $(R12_STAMPS)/final
R121_SCRATCH = $(BUILD)/objects/asap7/layton_emb/$(R121)/fix_route
.PHONY: r121_fix release121 r121_fix_timing
r121_fix: r121_synth release12
	$(call r121_stage,yosys,$(R121_FIX_INPUTS),fix,\
		mkdir -p $(R121_LOGS) $(R121_SCRATCH) && \
		openroad -python -exit -no_init flow/spare_fix.py --input $(R12_RESULTS)/6_final.odb --form $(R121_FIX_FORM) \
			--liberty $(FLOW_HOME)/platforms/asap7/lib/NLDM --chains $(R12_RESULTS)/scan_chains.txt \
			--output $(R121_RESULTS)/6_0_fix.odb --chains-out $(R121_RESULTS)/scan_chains.txt \
			--nets-out $(R121_RESULTS)/6_0_fix.nets.txt > $(R121_LOGS)/6_0_fix.log 2>&1 || \
		{ tail -n 20 $(R121_LOGS)/6_0_fix.log; exit 1; } && \
		openroad -python -exit -no_init flow/fix_route.py prepare --input $(R121_RESULTS)/6_0_fix.odb \
			--nets $(R121_RESULTS)/6_0_fix.nets.txt --scratch-def $(R121_SCRATCH)/scratch.def \
			--map $(R121_SCRATCH)/scratch.map > $(R121_LOGS)/6_0_fix_prepare.log 2>&1 || \
		{ tail -n 20 $(R121_LOGS)/6_0_fix_prepare.log; exit 1; } && \
		: > $(R121_SCRATCH)/release.txt && \
		$(ORFS_R121) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=6_0_fix_route ECO_ROUTE_PHASE=scratch \
			MAX_ROUTING_LAYER=M4 MIN_CLK_ROUTING_LAYER=M2 ECO_ROUTE_DEF=$(CURDIR)/$(R121_SCRATCH)/scratch.def \
			ECO_ROUTE_RELEASE=$(CURDIR)/$(R121_SCRATCH)/release.txt ECO_ROUTE_RESULT=$(CURDIR)/$(R121_SCRATCH)/routed.odb \
			> /dev/null && \
		grep -q "^ECO ROUTE: 0 violations" $(R121_LOGS)/6_0_fix_route.log && \
		grep -q "^ECO ROUTE: 0 nets left without wires" $(R121_LOGS)/6_0_fix_route.log || \
		{ grep "^ECO ROUTE\|ERROR" $(R121_LOGS)/6_0_fix_route.log; echo "fix route: violations or open nets"; exit 1; } && \
		openroad -python -exit -no_init flow/fix_route.py splice --input $(R121_RESULTS)/6_0_fix.odb \
			--map $(R121_SCRATCH)/scratch.map --routed $(R121_SCRATCH)/routed.odb \
			--output $(R121_RESULTS)/6_1_fill.odb > $(R121_LOGS)/6_0_fix_splice.log 2>&1 || \
		{ tail -n 20 $(R121_LOGS)/6_0_fix_splice.log; exit 1; } && \
		cp $(R12_RESULTS)/6_final.sdc $(R121_RESULTS)/6_1_fill.sdc && \
		cp $(R12_RESULTS)/6_final.sdc $(R121_RESULTS)/6_final.sdc && \
		$(ORFS_R121) do-6_report do-gds)

release121: r121_fix

# Setup and hold through the fix's cells, in each mode at each corner, one session each
r121_fix_timing: release121
	@mkdir -p $(R121_LOGS)
	@for mode in func shift; do for corner in slow fast; do \
		$(ORFS_R121) run RUN_SCRIPT=$(CURDIR)/flow/fix_timing.tcl RUN_LOG_NAME_STEM=fix_timing_$${mode}_$$corner \
			CORNERS=$$corner FIX_MODE=$$mode PROJECT_SDC=$(CURDIR)/constraints/$$mode.sdc FIX_FORM=$(CURDIR)/$(R121_FIX_FORM) \
			FIX_REPORT=$(CURDIR)/$(R121_RESULTS)/fix_timing_$${mode}_$$corner.txt > /dev/null || exit 1; \
	done; done
	@grep -h "^fix timing\|^worst slack" $(R121_RESULTS)/fix_timing_*.txt

# RELEASE 1.3
# Release 1.2.1's RTL laid out again from synthesis with release 1.2's flow, in a variant of its own.
# Its synthesis is release 1.2.1's, copied from the v1_2_1 variant. The chains are stitched again
# after the clock tree, leaf by leaf (flow/scan_leaf_stitch.tcl), ahead of the repair that follows
# the tree.
R13 = v1_3
R13_RESULTS = $(BUILD)/results/asap7/layton_emb/$(R13)
R13_LOGS = $(BUILD)/logs/asap7/layton_emb/$(R13)
R13_STAMPS = $(BUILD)/stamps/$(R13)
ORFS_R13 = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	FLOW_VARIANT=$(R13) DONT_USE_CELLS="$(DONT_USE)" VERILOG_FILES="$(R121_VERILOG)"

define r13_stage
@mkdir -p $(R13_STAMPS)
@hash=$$( ( cat $(R13_STAMPS)/$(1) 2>/dev/null; echo '$(DONT_USE) $(R13)'; cat $(2) | sha256sum ) | sha256sum | cut -d' ' -f1 ); \
if [ "$$hash" = "$$(cat $(R13_STAMPS)/$(3) 2>/dev/null)" ]; then \
	echo "$(R13) $(3): up to date"; \
else \
	rm -f $(R13_STAMPS)/$(3) && $(4) && echo $$hash > $(R13_STAMPS)/$(3); \
fi
endef

.PHONY: r13_synth r13_floorplan r13_global_place r13_spares r13_place r13_cts r13_grt r13_route r13_eco r13_vt r13_power r13_power_vt release13
r13_synth: r121_synth
	$(call r13_stage,none,$(R121_STAMPS)/yosys $(SDC),synth,\
		mkdir -p $(R13_RESULTS) $(R13_LOGS) && \
		cp $(R121_RESULTS)/1_2_yosys.v $(R121_RESULTS)/mem.json $(R13_RESULTS)/ && \
		cp constraints/func.sdc $(R13_RESULTS)/1_2_yosys.sdc && $(ORFS_R13) do-1_synth)

r13_floorplan: r13_synth
	$(call r13_stage,synth,$(FLOORPLAN_INPUTS),floorplan,\
		$(ORFS_R13) run RUN_SCRIPT=$(CURDIR)/flow/outline.tcl RUN_LOG_NAME_STEM=2_0_outline && $(ORFS_R13) do-floorplan)

r13_global_place: r13_floorplan
	$(call r13_stage,floorplan,$(PLACE_INPUTS),global_place,\
		$(ORFS_R13) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp && \
		cp $(R13_RESULTS)/3_3_place_gp.odb $(R13_RESULTS)/3_3_place_gp_nospares.odb)

r13_spares: r13_global_place
	$(call r13_stage,global_place,$(SPARE_INPUTS),spares,\
		openroad -python -exit -no_init flow/spares.py --input $(R13_RESULTS)/3_3_place_gp_nospares.odb \
			--output $(R13_RESULTS)/3_3_spares.odb > $(R13_LOGS)/3_3_spares.log 2>&1 || \
		{ tail -n 20 $(R13_LOGS)/3_3_spares.log; exit 1; } && \
		cp $(R13_RESULTS)/3_3_spares.odb $(R13_RESULTS)/3_3_place_gp.odb)

r13_place: r13_spares
	$(call r13_stage,spares,flow/config.mk,place,\
		$(ORFS_R13) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)

R13_CTS_INPUTS = $(CTS_INPUTS) flow/cts_stitch.tcl flow/scan_leaf_stitch.tcl
r13_cts: r13_place
	$(call r13_stage,place,$(R13_CTS_INPUTS),cts,$(ORFS_R13) POST_CTS_TCL=$(CURDIR)/flow/cts_stitch.tcl do-cts)

r13_grt: r13_cts
	$(call r13_stage,cts,$(GRT_INPUTS),grt,$(ORFS_R13) do-grt)

r13_route: r13_grt
	$(call r13_stage,grt,$(ROUTE_INPUTS),route,$(ORFS_R13) do-5_2_route && cp $(R13_RESULTS)/5_2_route.odb $(R13_RESULTS)/5_2_route_pre_eco.odb)

r13_eco: r13_route
	$(call r13_stage,route,$(R12_ECO_INPUTS),eco,\
		$(ORFS_R13) run RUN_SCRIPT=$(CURDIR)/flow/route_repair.tcl RUN_LOG_NAME_STEM=5_2_eco_extract ECO_PHASE=extract && \
		$(ORFS_R13) run RUN_SCRIPT=$(CURDIR)/flow/route_repair.tcl RUN_LOG_NAME_STEM=5_2_eco ECO_PHASE=repair && \
		$(ORFS_R13) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_2_repair_route \
			ECO_ROUTE_INPUT=$(CURDIR)/$(R13_RESULTS)/5_2_repair.odb ECO_ROUTE_OUTPUT=$(CURDIR)/$(R13_RESULTS)/5_2_route.odb \
			ECO_ROUTE_CELLS=$(CURDIR)/$(R13_RESULTS)/5_2_repair.cells.txt && \
		$(ORFS_R13) do-5_3_fillcell do-5_route do-5_route.sdc)

r13_vt: r13_eco
	$(call r13_stage,eco,flow/config.mk flow/eco_vt.tcl flow/eco_vt_apply.py flow/eco_decap.py,vt,\
		$(ORFS_R13) run RUN_SCRIPT=$(CURDIR)/flow/eco_vt.tcl RUN_LOG_NAME_STEM=5_4_vt_extract ECO_PHASE=extract && \
		$(ORFS_R13) run RUN_SCRIPT=$(CURDIR)/flow/eco_vt.tcl RUN_LOG_NAME_STEM=5_4_vt ECO_PHASE=swap && \
		openroad -python -exit flow/eco_vt_apply.py $(R13_RESULTS)/5_3_fillcell.odb $(R13_RESULTS)/5_4_vt_swaps.txt \
			$(R13_RESULTS)/5_route.odb > $(R13_LOGS)/5_4_vt_apply.log 2>&1 || { tail -n 5 $(R13_LOGS)/5_4_vt_apply.log; exit 1; } && \
		openroad -python -exit flow/eco_decap.py $(R13_RESULTS)/5_route.odb $(R13_RESULTS)/5_route.odb \
			> $(R13_LOGS)/5_4_decap.log 2>&1 || { tail -n 5 $(R13_LOGS)/5_4_decap.log; exit 1; } && \
		cp $(R13_RESULTS)/5_route.odb $(R13_RESULTS)/5_4_vt.odb)

# Dummy clock loads taken out where timing allows (flow/eco_power.tcl), and their clock nets routed
# again with every other wire held (flow/eco_route.tcl).
R13_POWER_INPUTS = flow/config.mk flow/eco_power.tcl flow/eco_power_apply.py flow/eco_route.tcl
r13_power: r13_vt
	$(call r13_stage,vt,$(R13_POWER_INPUTS),power,\
		for phase in extract before select; do \
			$(ORFS_R13) run RUN_SCRIPT=$(CURDIR)/flow/eco_power.tcl RUN_LOG_NAME_STEM=5_5_power_$$phase ECO_PHASE=$$phase || exit 1; \
		done && \
		openroad -python -exit flow/eco_power_apply.py $(R13_RESULTS)/5_4_vt.odb $(R13_RESULTS)/5_4_power_removed.txt \
			$(R13_RESULTS)/5_4_power.odb $(R13_RESULTS)/5_4_power.cells.txt > $(R13_LOGS)/5_5_power_apply.log 2>&1 || \
		{ tail -n 5 $(R13_LOGS)/5_5_power_apply.log; exit 1; } && \
		$(ORFS_R13) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_5_power_route \
			ECO_ROUTE_INPUT=$(CURDIR)/$(R13_RESULTS)/5_4_power.odb ECO_ROUTE_OUTPUT=$(CURDIR)/$(R13_RESULTS)/5_route.odb \
			ECO_ROUTE_CELLS=$(CURDIR)/$(R13_RESULTS)/5_4_power.cells.txt && \
		for phase in recheck check; do \
			$(ORFS_R13) run RUN_SCRIPT=$(CURDIR)/flow/eco_power.tcl RUN_LOG_NAME_STEM=5_5_power_$$phase ECO_PHASE=$$phase || exit 1; \
		done && \
		cp $(R13_RESULTS)/5_route.odb $(R13_RESULTS)/5_5_power.odb)

# Cells of the paths within the setup margin swapped to their faster twin of the same footprint on
# the routed database (flow/eco_power_vt.tcl, flow/eco_vt_apply.py), since the routing round above
# also routes again the held nets that touch the clock nets' pins.
R13_POWER_VT_INPUTS = flow/config.mk flow/eco_power_vt.tcl flow/eco_vt_apply.py
r13_power_vt: r13_power
	$(call r13_stage,power,$(R13_POWER_VT_INPUTS),power_vt,\
		$(ORFS_R13) run RUN_SCRIPT=$(CURDIR)/flow/eco_power_vt.tcl RUN_LOG_NAME_STEM=5_5_power_vt ECO_PHASE=swap && \
		openroad -python -exit flow/eco_vt_apply.py $(R13_RESULTS)/5_5_power.odb $(R13_RESULTS)/5_5_power_vt_swaps.txt \
			$(R13_RESULTS)/5_route.odb > $(R13_LOGS)/5_5_power_vt_apply.log 2>&1 || \
		{ tail -n 5 $(R13_LOGS)/5_5_power_vt_apply.log; exit 1; } && \
		$(ORFS_R13) run RUN_SCRIPT=$(CURDIR)/flow/eco_power_vt.tcl RUN_LOG_NAME_STEM=5_5_power_vt_check ECO_PHASE=check)

release13: r13_power_vt
	$(call r13_stage,power_vt,$(FINAL_INPUTS),final,$(ORFS_R13) do-finish do-gds)

# 1.2 GHZ SPEED GRADE
# Release 1.2.1's RTL at 833.3 ps (flow/config_1200.mk, constraints/func_1200.sdc), synthesized
# again for the shorter clock. The trial variant t2_0 runs release 1.3's flow unchanged to global
# route, for the headroom table. Each variant's stages are hashed in a folder of their own.
GRADE_CONFIG = flow/config_1200.mk
GRADE_SDC = constraints/func_1200.sdc constraints/shift.sdc
GRADE_CORES ?= 12
define orfs_grade
$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(if $(2),$(2),$(GRADE_CONFIG)) \
	FLOW_VARIANT=$(1) DONT_USE_CELLS="$(DONT_USE)" VERILOG_FILES="$(R121_VERILOG)" NUM_CORES=$(GRADE_CORES)
endef

# The hash covers the recipe's text too, less the checkout's own path, so that a changed recipe runs
# the stage again and a checkout in another folder does not.
quote = '$(subst ','\'',$(subst $(CURDIR)/,,$(1)))'

# variant, stamp before, inputs, stamp, command
define grade_stage
@mkdir -p $(BUILD)/stamps/$(1)
@hash=$$( ( cat $(BUILD)/stamps/$(1)/$(2) 2>/dev/null; echo '$(DONT_USE) $(1) $(GRADE_CORES)'; \
	printf '%s\n' $(call quote,$(5)); cat $(3) | sha256sum ) | sha256sum | cut -d' ' -f1 ); \
if [ "$$hash" = "$$(cat $(BUILD)/stamps/$(1)/$(4) 2>/dev/null)" ]; then \
	echo "$(1) $(4): up to date"; \
else \
	rm -f $(BUILD)/stamps/$(1)/$(4) && $(5) && echo $$hash > $(BUILD)/stamps/$(1)/$(4); \
fi
endef

T20 = t2_0
T20_RESULTS = $(BUILD)/results/asap7/layton_emb/$(T20)
T20_LOGS = $(BUILD)/logs/asap7/layton_emb/$(T20)
GRADE_YOSYS_INPUTS = $(R121_RTL) $(GRADE_CONFIG) flow/config.mk flow/canonicalize.tcl flow/synth.tcl $(GRADE_SDC)
GRADE_CTS_INPUTS = $(GRADE_CONFIG) flow/config.mk flow/cts.tcl flow/post_cts.tcl flow/cts_stitch.tcl \
	flow/scan_leaf_stitch.tcl constraints/func_1200.sdc

.PHONY: t20_synth t20_floorplan t20_global_place t20_spares t20_place t20_cts t20_grt
t20_synth: r121_sources
	$(call grade_stage,$(T20),none,$(GRADE_YOSYS_INPUTS),synth,\
		$(call orfs_grade,$(T20)) do-yosys-canonicalize do-yosys && \
		cp constraints/func_1200.sdc $(T20_RESULTS)/1_2_yosys.sdc && $(call orfs_grade,$(T20)) do-1_synth)

t20_floorplan: t20_synth
	$(call grade_stage,$(T20),synth,$(FLOORPLAN_INPUTS),floorplan,\
		$(call orfs_grade,$(T20)) run RUN_SCRIPT=$(CURDIR)/flow/outline.tcl RUN_LOG_NAME_STEM=2_0_outline && \
		$(call orfs_grade,$(T20)) do-floorplan)

t20_global_place: t20_floorplan
	$(call grade_stage,$(T20),floorplan,$(PLACE_INPUTS),global_place,\
		$(call orfs_grade,$(T20)) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp && \
		cp $(T20_RESULTS)/3_3_place_gp.odb $(T20_RESULTS)/3_3_place_gp_nospares.odb)

t20_spares: t20_global_place
	$(call grade_stage,$(T20),global_place,$(SPARE_INPUTS),spares,\
		mkdir -p $(T20_LOGS) && \
		openroad -python -exit -no_init flow/spares.py --input $(T20_RESULTS)/3_3_place_gp_nospares.odb \
			--output $(T20_RESULTS)/3_3_spares.odb > $(T20_LOGS)/3_3_spares.log 2>&1 || \
		{ tail -n 20 $(T20_LOGS)/3_3_spares.log; exit 1; } && \
		cp $(T20_RESULTS)/3_3_spares.odb $(T20_RESULTS)/3_3_place_gp.odb)

t20_place: t20_spares
	$(call grade_stage,$(T20),spares,$(GRADE_CONFIG) flow/config.mk,place,\
		$(call orfs_grade,$(T20)) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)

t20_cts: t20_place
	$(call grade_stage,$(T20),place,$(GRADE_CTS_INPUTS),cts,\
		$(call orfs_grade,$(T20)) POST_CTS_TCL=$(CURDIR)/flow/cts_stitch.tcl do-cts)

t20_grt: t20_cts
	$(call grade_stage,$(T20),cts,$(GRADE_CONFIG) $(GRT_INPUTS),grt,$(call orfs_grade,$(T20)) do-grt)

# RELEASE 2.0
# The 1.2 GHz grade. Up to the clock tree it is the trial variant t2_0, release 1.3's flow at
# 833.3 ps, whose results are copied into the variant v2_0. Global routing and every later stage run
# with the settings of flow/config_2_0.mk, with stages and hashes of their own.
R20 = v2_0
R20_CONFIG = flow/config_2_0.mk
R20_RESULTS = $(BUILD)/results/asap7/layton_emb/$(R20)
R20_LOGS = $(BUILD)/logs/asap7/layton_emb/$(R20)
R20_SETTINGS = $(R20_CONFIG) $(GRADE_CONFIG) flow/config.mk
ORFS_R20 = $(call orfs_grade,$(R20),$(R20_CONFIG))

.PHONY: r20_tree r20_read_clock r20_grt r20_route r20_eco r20_vt r20_close release20
r20_tree: t20_cts
	$(call grade_stage,$(R20),none,$(BUILD)/stamps/$(T20)/cts,tree,\
		rm -rf $(R20_RESULTS) && mkdir -p $(R20_RESULTS) $(R20_LOGS) && \
		cp $(T20_RESULTS)/[1-4]_* $(T20_RESULTS)/mem.json $(T20_RESULTS)/clock_period.txt $(T20_RESULTS)/scan_chains.txt \
			$(R20_RESULTS)/)

# Each lookup macro's rclk gets a driver of its own, tapped higher in the tree (flow/read_clock.tcl).
r20_read_clock: r20_tree
	$(call grade_stage,$(R20),tree,$(R20_SETTINGS) flow/read_clock.tcl,read_clock,\
		cp $(T20_RESULTS)/4_cts.odb $(R20_RESULTS)/4_cts.odb && \
		$(ORFS_R20) run RUN_SCRIPT=$(CURDIR)/flow/read_clock.tcl RUN_LOG_NAME_STEM=4_2_read_clock)

r20_grt: r20_read_clock
	$(call grade_stage,$(R20),read_clock,$(R20_SETTINGS) $(GRT_INPUTS),grt,$(ORFS_R20) do-grt)

r20_route: r20_grt
	$(call grade_stage,$(R20),grt,$(R20_SETTINGS),route,\
		$(ORFS_R20) do-5_2_route && cp $(R20_RESULTS)/5_2_route.odb $(R20_RESULTS)/5_2_route_pre_eco.odb)

# The routed repair of release 1.3 with the constraints read after the parasitics and the macros
# free for hold buffers at their pins (flow/routed_repair.tcl), then release 1.1's held-wire round.
r20_eco: r20_route
	$(call grade_stage,$(R20),route,$(R20_SETTINGS) flow/routed_repair.tcl flow/eco_route.tcl,eco,\
		$(ORFS_R20) run RUN_SCRIPT=$(CURDIR)/flow/routed_repair.tcl RUN_LOG_NAME_STEM=5_2_eco_extract ECO_PHASE=extract && \
		$(ORFS_R20) run RUN_SCRIPT=$(CURDIR)/flow/routed_repair.tcl RUN_LOG_NAME_STEM=5_2_eco ECO_PHASE=repair && \
		$(ORFS_R20) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_2_repair_route \
			ECO_ROUTE_INPUT=$(CURDIR)/$(R20_RESULTS)/5_2_repair.odb ECO_ROUTE_OUTPUT=$(CURDIR)/$(R20_RESULTS)/5_2_route.odb \
			ECO_ROUTE_CELLS=$(CURDIR)/$(R20_RESULTS)/5_2_repair.cells.txt && \
		$(ORFS_R20) do-5_3_fillcell do-5_route do-5_route.sdc)

r20_vt: r20_eco
	$(call grade_stage,$(R20),eco,$(R20_SETTINGS) flow/eco_vt.tcl flow/eco_vt_apply.py flow/eco_decap.py,vt,\
		$(ORFS_R20) run RUN_SCRIPT=$(CURDIR)/flow/eco_vt.tcl RUN_LOG_NAME_STEM=5_4_vt_extract ECO_PHASE=extract && \
		$(ORFS_R20) run RUN_SCRIPT=$(CURDIR)/flow/eco_vt.tcl RUN_LOG_NAME_STEM=5_4_vt ECO_PHASE=swap && \
		openroad -python -exit flow/eco_vt_apply.py $(R20_RESULTS)/5_3_fillcell.odb $(R20_RESULTS)/5_4_vt_swaps.txt \
			$(R20_RESULTS)/5_route.odb > $(R20_LOGS)/5_4_vt_apply.log 2>&1 || { tail -n 5 $(R20_LOGS)/5_4_vt_apply.log; exit 1; } && \
		openroad -python -exit flow/eco_decap.py $(R20_RESULTS)/5_route.odb $(R20_RESULTS)/5_route.odb \
			> $(R20_LOGS)/5_4_decap.log 2>&1 || { tail -n 5 $(R20_LOGS)/5_4_decap.log; exit 1; } && \
		cp $(R20_RESULTS)/5_route.odb $(R20_RESULTS)/5_4_vt.odb)

# The last ECO: cells of the paths within the setup margin swapped to SLVT on the routed database
# (flow/eco_close.tcl, flow/eco_vt_apply.py). The margins are in the flow's own reading. With the
# constraints read after the parasitics, the flow's extraction of the repaired routed database met
# sign-off within 0.1 ps at SS and FF over the worst 1000 endpoints (runs/release-2.0.rst), so 2 ps
# of setup margin covers it. Cells on hold paths within 20 ps keep their masters.
R20_CLOSE_MARGIN = 2
R20_CLOSE_HOLD_WINDOW = 20
ORFS_R20_CLOSE = $(ORFS_R20) ECO_CLOSE_SETUP_MARGIN=$(R20_CLOSE_MARGIN) ECO_CLOSE_HOLD_WINDOW=$(R20_CLOSE_HOLD_WINDOW)
r20_close: r20_vt
	$(call grade_stage,$(R20),vt,$(R20_SETTINGS) flow/eco_close.tcl flow/eco_vt_apply.py,close,\
		$(ORFS_R20_CLOSE) run RUN_SCRIPT=$(CURDIR)/flow/eco_close.tcl RUN_LOG_NAME_STEM=5_5_close_extract ECO_PHASE=extract && \
		$(ORFS_R20_CLOSE) run RUN_SCRIPT=$(CURDIR)/flow/eco_close.tcl RUN_LOG_NAME_STEM=5_5_close ECO_PHASE=swap && \
		openroad -python -exit flow/eco_vt_apply.py $(R20_RESULTS)/5_4_vt.odb $(R20_RESULTS)/5_5_close_swaps.txt \
			$(R20_RESULTS)/5_route.odb > $(R20_LOGS)/5_5_close_apply.log 2>&1 || \
		{ tail -n 5 $(R20_LOGS)/5_5_close_apply.log; exit 1; } && \
		$(ORFS_R20_CLOSE) run RUN_SCRIPT=$(CURDIR)/flow/eco_close.tcl RUN_LOG_NAME_STEM=5_5_close_check ECO_PHASE=check)

release20: r20_close
	$(call grade_stage,$(R20),close,$(R20_SETTINGS) $(FINAL_INPUTS),final,$(ORFS_R20) do-finish do-gds)

# RELEASE 2.1
# The 1.2 GHz grade with its test modes closed. Its RTL is release 1.2.1's with the patches in
# eco/order_2_1/ (the tag test in the cycle after beat 0, the retry order of a set, the finish
# order of bags), in build/eco21_base, and then those in eco/test_2_1/ (the clock gates' test
# enable on scan_en, a test-mode bypass of every SRAM's read data), applied to copies. It is laid
# out from synthesis with release 2.0's flow and settings in a variant of its own, on constraints
# that leave test_mode and scan_en free for the repairs (flow/config_2_1.mk), with release 2.0's
# pins taken from its abstract. No stage reads another variant's results.
R21 = v2_1
R21_BASE_SOURCES = build/eco21_base
R21_SOURCES = build/eco21
R21_RTL = $(addprefix $(R21_SOURCES)/,$(RTL))
R21_VERILOG = $(addprefix $(CURDIR)/,$(filter %_pkg.sv,$(R21_RTL)) $(filter-out %_pkg.sv,$(R21_RTL)))
R21_CONFIG = flow/config_2_1.mk
R21_RESULTS = $(BUILD)/results/asap7/layton_emb/$(R21)
R21_LOGS = $(BUILD)/logs/asap7/layton_emb/$(R21)
R21_SETTINGS = $(R21_CONFIG) $(GRADE_CONFIG) flow/config.mk constraints/repair_1200.sdc
ORFS_R21 = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(R21_CONFIG) \
	FLOW_VARIANT=$(R21) DONT_USE_CELLS="$(DONT_USE)" VERILOG_FILES="$(R21_VERILOG)" NUM_CORES=$(GRADE_CORES)

.PHONY: r21_base_sources r21_sources r21_synth r21_floorplan r21_global_place r21_spares r21_place r21_cts \
	r21_grt r21_route r21_tap r21_eco r21_vt r21_hold r21_swap r21_size r21_close release21
r21_base_sources: r121_sources
	@new=$(R21_BASE_SOURCES).new.$$$$ && rm -rf $$new && mkdir -p $$new $(R21_BASE_SOURCES) && \
	cp -r $(R121_SOURCES)/rtl $(R121_SOURCES)/tb $(R121_SOURCES)/model $$new/ && \
	for patch in $(sort $(wildcard eco/order_2_1/*.patch)); do \
		echo "patch $$patch"; patch -d $$new -p1 -s --no-backup-if-mismatch < $$patch || exit 1; \
	done && \
	rsync -rc --delete $$new/ $(R21_BASE_SOURCES)/ && rm -rf $$new

r21_sources: r21_base_sources
	@new=$(R21_SOURCES).new.$$$$ && rm -rf $$new && mkdir -p $$new $(R21_SOURCES) && \
	cp -r $(R21_BASE_SOURCES)/rtl $(R21_BASE_SOURCES)/tb $(R21_BASE_SOURCES)/model $$new/ && \
	for patch in $(sort $(wildcard eco/test_2_1/*.patch)); do \
		echo "patch $$patch"; patch -d $$new -p1 -s --no-backup-if-mismatch < $$patch || exit 1; \
	done && \
	rsync -rc --delete $$new/ $(R21_SOURCES)/ && rm -rf $$new

r21_synth: r21_sources
	$(call grade_stage,$(R21),none,$(R21_RTL) $(R21_SETTINGS) flow/canonicalize.tcl flow/synth.tcl,synth,\
		$(ORFS_R21) do-yosys-canonicalize do-yosys && \
		cp constraints/repair_1200.sdc $(R21_RESULTS)/1_2_yosys.sdc && $(ORFS_R21) do-1_synth)

# The outline check of flow/outline.tcl runs on the netlist, and its verdict is kept in
# outline.txt, since release 2.1's test logic fills more of release 2.0's frozen core than the 52%
# that the outline was derived from (runs/release-2.1.rst). make signoff21 reports it again.
R21_PINS = handoff/grade_1200/layton_emb.lef
r21_floorplan: r21_synth
	$(call grade_stage,$(R21),synth,$(R21_SETTINGS) $(FLOORPLAN_INPUTS) flow/pins_abstract.tcl $(R21_PINS),floorplan,\
		{ $(ORFS_R21) run RUN_SCRIPT=$(CURDIR)/flow/outline.tcl RUN_LOG_NAME_STEM=2_0_outline; \
		  grep "^Outline:" $(R21_LOGS)/2_0_outline.log > $(R21_RESULTS)/outline.txt; } && \
		$(ORFS_R21) do-floorplan)

# Every pin is fixed at the floorplan (flow/pins_abstract.tcl), so the pin placer's step is
# skipped, as the flow itself does for a footprint.
r21_global_place: r21_floorplan
	$(call grade_stage,$(R21),floorplan,$(R21_SETTINGS) $(PLACE_INPUTS),global_place,\
		$(ORFS_R21) do-3_1_place_gp_skip_io && \
		cp $(R21_RESULTS)/3_1_place_gp_skip_io.odb $(R21_RESULTS)/3_2_place_iop.odb && \
		$(ORFS_R21) do-3_3_place_gp && \
		cp $(R21_RESULTS)/3_3_place_gp.odb $(R21_RESULTS)/3_3_place_gp_nospares.odb)

r21_spares: r21_global_place
	$(call grade_stage,$(R21),global_place,$(SPARE_INPUTS),spares,\
		mkdir -p $(R21_LOGS) && \
		openroad -python -exit -no_init flow/spares.py --input $(R21_RESULTS)/3_3_place_gp_nospares.odb \
			--output $(R21_RESULTS)/3_3_spares.odb > $(R21_LOGS)/3_3_spares.log 2>&1 || \
		{ tail -n 20 $(R21_LOGS)/3_3_spares.log; exit 1; } && \
		cp $(R21_RESULTS)/3_3_spares.odb $(R21_RESULTS)/3_3_place_gp.odb)

r21_place: r21_spares
	$(call grade_stage,$(R21),spares,$(R21_SETTINGS),place,\
		$(ORFS_R21) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)

# The repair after the tree aims 5 ps above the limit, as release 2.0's tree did (the trial's
# settings), and the 20 ps of flow/config_2_1.mk take over at global route. Each lookup macro's rclk
# is tapped higher in the tree inside the tree's session, ahead of that repair
# (flow/read_clock_tap.tcl, release 2.0's flow/read_clock.tcl without its own load and write).
R21_CTS_INPUTS = $(R21_SETTINGS) flow/cts.tcl flow/cts_stitch_modes.tcl flow/read_clock_tap.tcl flow/post_cts_modes.tcl \
	flow/scan_leaf_stitch.tcl
r21_cts: r21_place
	$(call grade_stage,$(R21),place,$(R21_CTS_INPUTS),cts,$(ORFS_R21) SETUP_SLACK_MARGIN=5 do-cts)

r21_grt: r21_cts
	$(call grade_stage,$(R21),cts,$(R21_SETTINGS) $(GRT_INPUTS),grt,$(ORFS_R21) do-grt)

r21_route: r21_grt
	$(call grade_stage,$(R21),grt,$(R21_SETTINGS),route,\
		$(ORFS_R21) do-5_2_route && cp $(R21_RESULTS)/5_2_route.odb $(R21_RESULTS)/5_2_route_pre_eco.odb && \
		cp $(R21_RESULTS)/scan_chains.txt $(R21_RESULTS)/scan_chains_route.txt)

# The routed repair with the constraints of every mode read after the parasitics
# (flow/routed_repair_modes.tcl): setup to 8 ps in the flow's reading, first by clock delay at the
# capturing gates and registers where the other side has room (one buffer counted as 15 ps, at
# most three on a pin, since the mended RTL's retry gates read -36.4 ps once routed), then by
# sizing with the cells on hold paths within 20 ps kept; then hold; then release 1.1's held-wire
# round and fill. A delayed register may end up to 10 ps past the latest arrival, and within 72 ps
# of the earliest, 8 ps under the skew limit of 80 ps (scripts/clock_report), with each buffer
# counted as 22 ps for these two bounds. A flop
# behind a skew buffer sits on a clock net of its own inside its leaf's run, so the chains are
# stitched again with such flops at the end of their leaf's run (flow/scan_restitch.py), and the
# held-wire round routes their scan nets with the repair's.
R21_ECO_MARGINS = ECO_SETUP_MARGIN=8 ECO_HOLD_WINDOW=20 ECO_SKEW_STEP=15 ECO_SKEW_ROOM=10 ECO_SKEW_BUFFERS=3 \
	ECO_SKEW_LIMIT=72 ECO_SKEW_DELAY=22
# The leaf retap (flow/clock_retap.tcl): a leaf of the register tree whose flops launch a path
# under the routed repair's margin is moved up one level of the tree, about 40 ps earlier at the
# slow corner, where the setup slack at its own flops leaves room, and a launching flop on a leaf
# that cannot move joins a moved leaf within 20 um. On the mended RTL's routed database the index
# ingress register launched 127 of the 130 setup misses, down to -36.4 ps, from leaves at about
# 249 ps, and the routed repair alone ended at -19.1 ps within the skew limit. The changed tree
# nets are routed in the held-wire round.
r21_tap: r21_route
	$(call grade_stage,$(R21),route,$(R21_SETTINGS) flow/clock_retap.tcl flow/eco_route.tcl,tap,\
		$(ORFS_R21) run RUN_SCRIPT=$(CURDIR)/flow/clock_retap.tcl RUN_LOG_NAME_STEM=5_2_tap_extract ECO_PHASE=extract && \
		$(ORFS_R21) run RUN_SCRIPT=$(CURDIR)/flow/clock_retap.tcl RUN_LOG_NAME_STEM=5_2_tap ECO_PHASE=tap $(R21_ECO_MARGINS) && \
		$(ORFS_R21) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_2_tap_route \
			ECO_ROUTE_INPUT=$(CURDIR)/$(R21_RESULTS)/5_2_tap_moved.odb ECO_ROUTE_OUTPUT=$(CURDIR)/$(R21_RESULTS)/5_2_tap.odb \
			ECO_ROUTE_CELLS=$(CURDIR)/$(R21_RESULTS)/5_2_tap.cells.txt)

r21_eco: r21_tap
	$(call grade_stage,$(R21),tap,$(R21_SETTINGS) flow/routed_repair_modes.tcl flow/scan_restitch.py flow/eco_route.tcl,eco,\
		$(ORFS_R21) run RUN_SCRIPT=$(CURDIR)/flow/routed_repair_modes.tcl RUN_LOG_NAME_STEM=5_2_eco_extract ECO_PHASE=extract && \
		$(ORFS_R21) run RUN_SCRIPT=$(CURDIR)/flow/routed_repair_modes.tcl RUN_LOG_NAME_STEM=5_2_eco ECO_PHASE=repair \
			$(R21_ECO_MARGINS) && \
		openroad -python -exit -no_init flow/scan_restitch.py $(R21_RESULTS)/5_2_repair.odb $(R21_RESULTS)/scan_chains_route.txt \
			$(R21_RESULTS)/5_2_repair.odb $(R21_RESULTS)/scan_chains.txt > $(R21_LOGS)/5_2_restitch.log 2>&1 || \
		{ tail -n 5 $(R21_LOGS)/5_2_restitch.log; exit 1; } && \
		$(ORFS_R21) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_2_repair_route \
			ECO_ROUTE_INPUT=$(CURDIR)/$(R21_RESULTS)/5_2_repair.odb ECO_ROUTE_OUTPUT=$(CURDIR)/$(R21_RESULTS)/5_2_route.odb \
			ECO_ROUTE_CELLS=$(CURDIR)/$(R21_RESULTS)/5_2_repair.cells.txt && \
		$(ORFS_R21) do-5_3_fillcell do-5_route do-5_route.sdc)

# The footprint match of the Vt swap lets an INVx1 become an INVx2, whose outline and pins differ
# and which flow/eco_vt_apply.py refuses on the routed wires. Only Vt twins of one drive are kept
# from a swap list, and the count of the others goes to the log.
define vt_twins
awk '{ a = $$2; b = $$3; sub(/_ASAP7_75t_[A-Z]+$$/, "", a); sub(/_ASAP7_75t_[A-Z]+$$/, "", b); \
	if (a == b) print; else dropped++ } END { print "vt twins: " dropped + 0 " swaps to another drive left out" > "/dev/stderr" }' \
	$(1) > $(1).twins && mv $(1).twins $(1)
endef

r21_vt: r21_eco
	$(call grade_stage,$(R21),eco,$(R21_SETTINGS) flow/eco_vt.tcl flow/eco_vt_apply.py flow/eco_decap.py,vt,\
		$(ORFS_R21) run RUN_SCRIPT=$(CURDIR)/flow/eco_vt.tcl RUN_LOG_NAME_STEM=5_4_vt_extract ECO_PHASE=extract && \
		$(ORFS_R21) run RUN_SCRIPT=$(CURDIR)/flow/eco_vt.tcl RUN_LOG_NAME_STEM=5_4_vt ECO_PHASE=swap && \
		$(call vt_twins,$(R21_RESULTS)/5_4_vt_swaps.txt) && \
		openroad -python -exit flow/eco_vt_apply.py $(R21_RESULTS)/5_3_fillcell.odb $(R21_RESULTS)/5_4_vt_swaps.txt \
			$(R21_RESULTS)/5_route.odb > $(R21_LOGS)/5_4_vt_apply.log 2>&1 || { tail -n 5 $(R21_LOGS)/5_4_vt_apply.log; exit 1; } && \
		openroad -python -exit flow/eco_decap.py $(R21_RESULTS)/5_route.odb $(R21_RESULTS)/5_route.odb \
			> $(R21_LOGS)/5_4_decap.log 2>&1 || { tail -n 5 $(R21_LOGS)/5_4_decap.log; exit 1; } && \
		cp $(R21_RESULTS)/5_route.odb $(R21_RESULTS)/5_4_vt.odb)

# A hold round on the routed database after the Vt stage (flow/routed_hold.tcl): the clock pins
# that the routed repair delayed had their new wires estimated only in that repair, and once routed
# a scan link behind one read -0.8 ps of hold. The fill is taken out for the hold buffers, their
# nets are routed in the held-wire round, and the fill goes in again.
r21_hold: r21_vt
	$(call grade_stage,$(R21),vt,$(R21_SETTINGS) flow/routed_hold.tcl flow/eco_route.tcl flow/eco_decap.py,hold,\
		$(ORFS_R21) run RUN_SCRIPT=$(CURDIR)/flow/routed_hold.tcl RUN_LOG_NAME_STEM=5_4_hold_extract ECO_PHASE=extract && \
		$(ORFS_R21) run RUN_SCRIPT=$(CURDIR)/flow/routed_hold.tcl RUN_LOG_NAME_STEM=5_4_hold ECO_PHASE=repair && \
		$(ORFS_R21) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_4_hold_route \
			ECO_ROUTE_INPUT=$(CURDIR)/$(R21_RESULTS)/5_4_hold_repair.odb ECO_ROUTE_OUTPUT=$(CURDIR)/$(R21_RESULTS)/5_4_hold_route.odb \
			ECO_ROUTE_CELLS=$(CURDIR)/$(R21_RESULTS)/5_4_hold.cells.txt && \
		$(ORFS_R21) run RUN_SCRIPT=$(CURDIR)/flow/routed_hold.tcl RUN_LOG_NAME_STEM=5_4_hold_fill ECO_PHASE=fill && \
		openroad -python -exit flow/eco_decap.py $(R21_RESULTS)/5_4_hold_fill.odb $(R21_RESULTS)/5_4_hold.odb \
			> $(R21_LOGS)/5_4_hold_decap.log 2>&1 || { tail -n 5 $(R21_LOGS)/5_4_hold_decap.log; exit 1; })

# The last ECO with release 2.0's margins, on the sizing round's database (flow/eco_close_modes.tcl,
# release 2.0's flow/eco_close.tcl with that input). Its repair aims 2 ps above the limit, and its
# check asks for 0 ps in the flow's reading, which met sign-off's within 0.1 ps over the worst
# 1,000 endpoints on release 2.0's layout and within 0.1 ps at the worst path on the mended RTL's
# first layout (+2.58 ps against +2.6 ps); sign-off's slack check decides.
# A stage's database holds no dont_touch mark but the spares' (flow/dont_touch_marks.py).
dont_touch_marks = { openroad -python -exit flow/dont_touch_marks.py $(R21_RESULTS)/$(1).odb \
	> $(R21_LOGS)/$(1)_dont_touch.log 2>&1 || { tail -n 5 $(R21_LOGS)/$(1)_dont_touch.log; exit 1; }; }

ORFS_R21_CLOSE = $(ORFS_R21) ECO_CLOSE_SETUP_MARGIN=$(R20_CLOSE_MARGIN) ECO_CLOSE_HOLD_WINDOW=$(R20_CLOSE_HOLD_WINDOW)

# Pin swaps on the routed database (flow/routed_pin_swap.tcl), with the last ECO's margins and
# kept cells: the mended RTL's hold round left one retry gate enable at -1.0 ps on a path of SLVT
# cells, which the last ECO's Vt swaps cannot reach, and a swap of commutative inputs takes it to
# +3.5 ps. The swapped cells' nets are routed in the held-wire round. The stage's database must
# hold no dont_touch mark but the spares' (flow/dont_touch_marks.py).
r21_swap: r21_hold
	$(call grade_stage,$(R21),hold,$(R21_SETTINGS) flow/routed_pin_swap.tcl flow/eco_route.tcl flow/dont_touch_marks.py,swap,\
		$(ORFS_R21_CLOSE) run RUN_SCRIPT=$(CURDIR)/flow/routed_pin_swap.tcl RUN_LOG_NAME_STEM=5_4_swap_extract ECO_PHASE=extract && \
		$(ORFS_R21_CLOSE) run RUN_SCRIPT=$(CURDIR)/flow/routed_pin_swap.tcl RUN_LOG_NAME_STEM=5_4_swap ECO_PHASE=swap && \
		$(ORFS_R21) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_4_swap_route \
			ECO_ROUTE_INPUT=$(CURDIR)/$(R21_RESULTS)/5_4_swap_moved.odb ECO_ROUTE_OUTPUT=$(CURDIR)/$(R21_RESULTS)/5_4_swap.odb \
			ECO_ROUTE_CELLS=$(CURDIR)/$(R21_RESULTS)/5_4_swap.cells.txt && \
		$(call dont_touch_marks,5_4_swap))

# A sizing round on the routed database (flow/routed_size.tcl), with the last ECO's margins and
# kept cells: the fill comes out, the resized cells are legalized, their nets are routed in the
# held-wire round, and the fill and the decaps go in again. On the layout with the leaf retap the
# last ECO read -1.1 ps on a path of SLVT cells that its Vt swaps cannot speed up.
r21_size: r21_swap
	$(call grade_stage,$(R21),swap,$(R21_SETTINGS) flow/routed_size.tcl flow/eco_route.tcl flow/eco_decap.py,size,\
		$(ORFS_R21_CLOSE) run RUN_SCRIPT=$(CURDIR)/flow/routed_size.tcl RUN_LOG_NAME_STEM=5_4_size_extract ECO_PHASE=extract && \
		$(ORFS_R21_CLOSE) run RUN_SCRIPT=$(CURDIR)/flow/routed_size.tcl RUN_LOG_NAME_STEM=5_4_size ECO_PHASE=size && \
		$(ORFS_R21) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_4_size_route \
			ECO_ROUTE_INPUT=$(CURDIR)/$(R21_RESULTS)/5_4_size_repair.odb ECO_ROUTE_OUTPUT=$(CURDIR)/$(R21_RESULTS)/5_4_size_route.odb \
			ECO_ROUTE_CELLS=$(CURDIR)/$(R21_RESULTS)/5_4_size.cells.txt && \
		$(ORFS_R21) run RUN_SCRIPT=$(CURDIR)/flow/routed_size.tcl RUN_LOG_NAME_STEM=5_4_size_fill ECO_PHASE=fill && \
		openroad -python -exit flow/eco_decap.py $(R21_RESULTS)/5_4_size_fill.odb $(R21_RESULTS)/5_4_size.odb \
			> $(R21_LOGS)/5_4_size_decap.log 2>&1 || { tail -n 5 $(R21_LOGS)/5_4_size_decap.log; exit 1; })

r21_close: r21_size
	$(call grade_stage,$(R21),size,$(R21_SETTINGS) flow/eco_close_modes.tcl flow/eco_vt_apply.py,close,\
		$(ORFS_R21_CLOSE) run RUN_SCRIPT=$(CURDIR)/flow/eco_close_modes.tcl RUN_LOG_NAME_STEM=5_5_close_extract ECO_PHASE=extract && \
		$(ORFS_R21_CLOSE) run RUN_SCRIPT=$(CURDIR)/flow/eco_close_modes.tcl RUN_LOG_NAME_STEM=5_5_close ECO_PHASE=swap && \
		$(call vt_twins,$(R21_RESULTS)/5_5_close_swaps.txt) && \
		openroad -python -exit flow/eco_vt_apply.py $(R21_RESULTS)/5_4_size.odb $(R21_RESULTS)/5_5_close_swaps.txt \
			$(R21_RESULTS)/5_route.odb > $(R21_LOGS)/5_5_close_apply.log 2>&1 || \
		{ tail -n 5 $(R21_LOGS)/5_5_close_apply.log; exit 1; } && \
		$(ORFS_R21) ECO_CLOSE_SETUP_MARGIN=0 ECO_CLOSE_HOLD_WINDOW=$(R20_CLOSE_HOLD_WINDOW) \
			run RUN_SCRIPT=$(CURDIR)/flow/eco_close_modes.tcl RUN_LOG_NAME_STEM=5_5_close_check ECO_PHASE=check)

release21: r21_close
	$(call grade_stage,$(R21),close,$(R21_SETTINGS) $(FINAL_INPUTS) flow/dont_touch_marks.py,final,\
		$(ORFS_R21) do-finish do-gds && $(call dont_touch_marks,6_final))

# HAND-OFF VIEWS
# Abstract, netlist, parasitics, constraints and GDS of release 1.3's final layout, a timing model
# of each mode at each corner, the clock report of each corner, the spare map and the scan chains. Each model is
# written in a session of its own, all four side by side, and then gets the block's derated timing
# at its ports from scripts/model_margins.
VIEWS = build/views
VIEW_MODELS = func_slow func_fast shift_slow shift_fast
VIEW_CORES ?= 3
VIEW_FILES = layton_emb.lef layton_emb.v layton_emb.spef $(foreach model,$(VIEW_MODELS),layton_emb_$(model).lib) \
	layton_emb_clock_slow.txt layton_emb_clock_fast.txt layton_emb_spares.txt layton_emb_scan_chains.txt
views: release13
	@rm -rf $(VIEWS) && mkdir -p $(VIEWS)/raw
	@status=0; jobs=""; \
	for model in $(VIEW_MODELS); do \
		$(ORFS_R13) NUM_CORES=$(VIEW_CORES) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_$$model \
			CORNERS=$${model#*_} VIEW_MODE=$${model%_*} VIEWS_DIR=$(CURDIR)/$(VIEWS) \
			PROJECT_SDC=$(CURDIR)/constraints/$${model%_*}.sdc > $(VIEWS)/raw/$$model.log 2>&1 & \
		jobs="$$jobs $$!"; \
	done; \
	for job in $$jobs; do wait $$job || status=1; done; \
	[ $$status = 0 ] || { tail -n 5 $(VIEWS)/raw/*.log; echo "views: a model session failed"; exit 1; }
	scripts/model_margins $(foreach model,$(VIEW_MODELS),--model $(model)) --views $(VIEWS)
	@status=0; jobs=""; \
	for corner in slow fast; do \
		scripts/clock_report $(R13_RESULTS)/6_final.odb --corner $$corner --spef $(R13_RESULTS)/6_final.spef \
			> $(VIEWS)/layton_emb_clock_$$corner.txt & \
		jobs="$$jobs $$!"; \
	done; \
	for job in $$jobs; do wait $$job || status=1; done; \
	[ $$status = 0 ] || { cat $(VIEWS)/layton_emb_clock_*.txt; echo "views: the clock report failed"; exit 1; }
	cp $(R13_RESULTS)/6_final.gds $(VIEWS)/layton_emb.gds
	cp $(R13_RESULTS)/6_final.spef $(VIEWS)/layton_emb.spef
	cp $(SDC) $(VIEWS)/
	@scripts/spare_map $(R13_RESULTS)/6_final.odb --map $(VIEWS)/layton_emb_spares.txt > $(VIEWS)/raw/spare_map.log 2>&1; \
		test -s $(VIEWS)/layton_emb_spares.txt || { tail -n 5 $(VIEWS)/raw/spare_map.log; echo "views: the spare map failed"; exit 1; }
	@scripts/scan_chains $(R13_RESULTS)/6_final.odb --out $(VIEWS)/layton_emb_scan_chains.txt > $(VIEWS)/raw/scan_chains.log 2>&1; \
		test -s $(VIEWS)/layton_emb_scan_chains.txt || { tail -n 5 $(VIEWS)/raw/scan_chains.log; echo "views: the scan chain description failed"; exit 1; }
	@for file in $(VIEW_FILES); do test -s $(VIEWS)/$$file || { echo "views: $$file was not written"; exit 1; }; done

# Release 2.0's views, in a folder of their own beside release 1.3's.
VIEWS20 = build/views_1200
VIEW20_SDC = --sdc func=constraints/func_1200.sdc
.PHONY: views20
views20: release20
	@rm -rf $(VIEWS20) && mkdir -p $(VIEWS20)/raw
	@status=0; jobs=""; \
	for model in $(VIEW_MODELS); do \
		sdc=constraints/$${model%_*}.sdc; [ $${model%_*} = func ] && sdc=constraints/func_1200.sdc; \
		$(call orfs_grade,$(R20),$(R20_CONFIG)) NUM_CORES=$(VIEW_CORES) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl \
			RUN_LOG_NAME_STEM=views_$$model CORNERS=$${model#*_} VIEW_MODE=$${model%_*} VIEWS_DIR=$(CURDIR)/$(VIEWS20) \
			PROJECT_SDC=$(CURDIR)/$$sdc > $(VIEWS20)/raw/$$model.log 2>&1 & \
		jobs="$$jobs $$!"; \
	done; \
	for job in $$jobs; do wait $$job || status=1; done; \
	[ $$status = 0 ] || { tail -n 5 $(VIEWS20)/raw/*.log; echo "views: a model session failed"; exit 1; }
	scripts/model_margins $(foreach model,$(VIEW_MODELS),--model $(model)) --views $(VIEWS20) $(VIEW20_SDC)
	@status=0; jobs=""; \
	for corner in slow fast; do \
		scripts/clock_report $(R20_RESULTS)/6_final.odb --corner $$corner --spef $(R20_RESULTS)/6_final.spef \
			> $(VIEWS20)/layton_emb_clock_$$corner.txt & \
		jobs="$$jobs $$!"; \
	done; \
	for job in $$jobs; do wait $$job || status=1; done; \
	[ $$status = 0 ] || { cat $(VIEWS20)/layton_emb_clock_*.txt; echo "views: the clock report failed"; exit 1; }
	cp $(R20_RESULTS)/6_final.gds $(VIEWS20)/layton_emb.gds
	cp $(R20_RESULTS)/6_final.spef $(VIEWS20)/layton_emb.spef
	cp constraints/func_1200.sdc $(VIEWS20)/func.sdc
	cp constraints/shift.sdc $(VIEWS20)/shift.sdc
	@scripts/spare_map $(R20_RESULTS)/6_final.odb --map $(VIEWS20)/layton_emb_spares.txt > $(VIEWS20)/raw/spare_map.log 2>&1; \
		test -s $(VIEWS20)/layton_emb_spares.txt || { tail -n 5 $(VIEWS20)/raw/spare_map.log; echo "views: the spare map failed"; exit 1; }
	@scripts/scan_chains $(R20_RESULTS)/6_final.odb --out $(VIEWS20)/layton_emb_scan_chains.txt > $(VIEWS20)/raw/scan_chains.log 2>&1; \
		test -s $(VIEWS20)/layton_emb_scan_chains.txt || { tail -n 5 $(VIEWS20)/raw/scan_chains.log; echo "views: the scan chain description failed"; exit 1; }
	@for file in $(VIEW_FILES); do test -s $(VIEWS20)/$$file || { echo "views: $$file was not written"; exit 1; }; done

# Release 2.1's views, in a folder of their own: a timing model of each of the four modes at each
# corner, written four sessions at a time, and beside each clock report its table of every clock
# pin with its insertion.
VIEWS21 = build/views_2_1
VIEW21_MODELS = func_slow func_fast shift_slow shift_fast capture_slow capture_fast at_speed_slow at_speed_fast
VIEW21_SDC = --sdc func=constraints/func_1200.sdc
VIEW21_FILES = $(filter-out %.lib,$(VIEW_FILES)) $(foreach model,$(VIEW21_MODELS),layton_emb_$(model).lib) \
	layton_emb_clock_pins_slow.txt layton_emb_clock_pins_fast.txt
.PHONY: views21
views21: release21
	@rm -rf $(VIEWS21) && mkdir -p $(VIEWS21)/raw
	@status=0; \
	for group in "func_slow func_fast shift_slow shift_fast" "capture_slow capture_fast at_speed_slow at_speed_fast"; do \
		jobs=""; \
		for model in $$group; do \
			mode=$${model%_*}; corner=$${model##*_}; sdc=constraints/$$mode.sdc; [ $$mode = func ] && sdc=constraints/func_1200.sdc; \
			$(ORFS_R21) NUM_CORES=$(VIEW_CORES) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl \
				RUN_LOG_NAME_STEM=views_$$model CORNERS=$$corner VIEW_MODE=$$mode VIEWS_DIR=$(CURDIR)/$(VIEWS21) \
				PROJECT_SDC=$(CURDIR)/$$sdc > $(VIEWS21)/raw/$$model.log 2>&1 & \
			jobs="$$jobs $$!"; \
		done; \
		for job in $$jobs; do wait $$job || status=1; done; \
	done; \
	[ $$status = 0 ] || { tail -n 5 $(VIEWS21)/raw/*.log; echo "views: a model session failed"; exit 1; }
	scripts/model_margins $(foreach model,$(VIEW21_MODELS),--model $(model)) --views $(VIEWS21) $(VIEW21_SDC)
	@status=0; jobs=""; \
	for corner in slow fast; do \
		scripts/clock_report $(R21_RESULTS)/6_final.odb --corner $$corner --spef $(R21_RESULTS)/6_final.spef \
			--table $(VIEWS21)/layton_emb_clock_pins_$$corner.txt > $(VIEWS21)/layton_emb_clock_$$corner.txt & \
		jobs="$$jobs $$!"; \
	done; \
	for job in $$jobs; do wait $$job || status=1; done; \
	[ $$status = 0 ] || { cat $(VIEWS21)/layton_emb_clock_*.txt; echo "views: the clock report failed"; exit 1; }
	cp $(R21_RESULTS)/6_final.gds $(VIEWS21)/layton_emb.gds
	cp $(R21_RESULTS)/6_final.spef $(VIEWS21)/layton_emb.spef
	cp constraints/func_1200.sdc $(VIEWS21)/func.sdc
	cp constraints/shift.sdc constraints/capture.sdc constraints/at_speed.sdc $(VIEWS21)/
	@scripts/spare_map $(R21_RESULTS)/6_final.odb --map $(VIEWS21)/layton_emb_spares.txt > $(VIEWS21)/raw/spare_map.log 2>&1; \
		test -s $(VIEWS21)/layton_emb_spares.txt || { tail -n 5 $(VIEWS21)/raw/spare_map.log; echo "views: the spare map failed"; exit 1; }
	@scripts/scan_chains $(R21_RESULTS)/6_final.odb --procedures --out $(VIEWS21)/layton_emb_scan_chains.txt > $(VIEWS21)/raw/scan_chains.log 2>&1; \
		test -s $(VIEWS21)/layton_emb_scan_chains.txt || { tail -n 5 $(VIEWS21)/raw/scan_chains.log; echo "views: the scan chain description failed"; exit 1; }
	@for file in $(VIEW21_FILES); do test -s $(VIEWS21)/$$file || { echo "views: $$file was not written"; exit 1; }; done

# SUPPORTED RANGE
# The testbench's range test at each edge of the plan's supported range (tests/range/run) on
# release 2.1's RTL, 16 runs an edge, outside CI. The bench is built as sign-off builds it.
RANGE21 = build/range21
.PHONY: range21
range21: r21_sources
	@rm -rf $(RANGE21) && mkdir -p $(RANGE21)
	@verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 -j 4 --top-module layton_emb_tb \
		-Mdir $(RANGE21)/obj $(R21_VERILOG) sim/fakeregfile_128x64.sv sim/fakeram7_256x32.sv sim/cells/*.sv \
		$(R21_SOURCES)/tb/layton_emb_tb.sv > $(RANGE21)/build.log 2>&1 || { tail -n 20 $(RANGE21)/build.log; exit 1; }
	tests/range/run $(RANGE21)/obj/Vlayton_emb_tb $(RANGE21)/logs 16

clean_flow:
	rm -rf $(BUILD)/results/asap7/layton_emb/$(FLOW_VARIANT) $(BUILD)/logs/asap7/layton_emb/$(FLOW_VARIANT) \
		$(BUILD)/reports/asap7/layton_emb/$(FLOW_VARIANT) $(BUILD)/objects/asap7/layton_emb/$(FLOW_VARIANT) $(STAMPS)

# CELLS BY UNIT
# A second synthesis that keeps every module, for the cell count of each unit.
units:
	$(call run_stage,none,$(YOSYS_INPUTS),units,$(ORFS) FLOW_VARIANT=units SYNTH_HIERARCHICAL=1 \
		SYNTH_MINIMUM_KEEP_SIZE=0 do-yosys-canonicalize do-yosys)

# PICTURES
images: place
	IMAGE_ODB=$(RESULTS)/2_floorplan.odb IMAGE_PNG=$(CURDIR)/$(BUILD)/floorplan.png QT_QPA_PLATFORM=offscreen \
		openroad -gui -no_init flow/images.tcl
	IMAGE_ODB=$(RESULTS)/3_place.odb IMAGE_PNG=$(CURDIR)/$(BUILD)/placement.png QT_QPA_PLATFORM=offscreen \
		openroad -gui -no_init flow/images.tcl

routed_image: release13
	IMAGE_ODB=$(R13_RESULTS)/6_final.odb IMAGE_PNG=$(CURDIR)/$(BUILD)/routed.png IMAGE_ROUTING=1 IMAGE_RESOLUTION=0.25 QT_QPA_PLATFORM=offscreen \
		openroad -gui -no_init flow/images.tcl
	scripts/spare_map $(R13_RESULTS)/6_final.odb --map $(BUILD)/spares.txt > /dev/null; test -s $(BUILD)/spares.txt
	awk '/^spare_/ { print $$1; split($$1, part, "_"); tie["spare_" part[2] "_tie_logic"]; tie["spare_" part[2] "_tie_flop"] } \
		END { for (name in tie) print name }' $(BUILD)/spares.txt > $(BUILD)/spares.cells.txt
	IMAGE_ODB=$(R13_RESULTS)/6_final.odb IMAGE_PNG=$(CURDIR)/$(BUILD)/spares.png IMAGE_RESOLUTION=0.1 QT_QPA_PLATFORM=offscreen \
		IMAGE_HIGHLIGHT="$(CURDIR)/$(BUILD)/spares.cells.txt" openroad -gui -no_init flow/images.tcl

routed_image20: release20
	IMAGE_ODB=$(R20_RESULTS)/6_final.odb IMAGE_PNG=$(CURDIR)/$(BUILD)/routed_2_0.png IMAGE_ROUTING=1 IMAGE_RESOLUTION=0.25 QT_QPA_PLATFORM=offscreen \
		openroad -gui -no_init flow/images.tcl

routed_image21: release21
	IMAGE_ODB=$(R21_RESULTS)/6_final.odb IMAGE_PNG=$(CURDIR)/$(BUILD)/routed_2_1.png IMAGE_ROUTING=1 IMAGE_RESOLUTION=0.25 QT_QPA_PLATFORM=offscreen \
		openroad -gui -no_init flow/images.tcl

-include signoff/signoff.mk
