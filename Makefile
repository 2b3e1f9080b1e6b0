# ============================================================================
# Makefile : build of the scoring cluster and its partition
# ============================================================================

include flow/common/orfs.mk

.PHONY: partition-synth partition-floorplan partition-global-place partition-place
.PHONY: partition-report partition-image ci-partition ci clean-partition
.PHONY: partition-cts partition-global-route partition-route partition-fix partition-final partition-views
.PHONY: partition-final-image

PARTITION         = build/gbdt_partition
PARTITION_RESULTS = $(PARTITION)/results
PARTITION_STAMPS  = $(PARTITION)/stamps

PARTITION_RTL = rtl/gbdt_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/partition/*.sv))

# ============================================================================
# Partition synthesis
# ============================================================================

$(eval $(call stage_key,gbdt_partition,synth, \
  $(PARTITION_RTL) constraints/gbdt_partition.sdc flow/common/set_rc.tcl, \
  ,$(PARTITION_RESULTS)/1_synth.odb))

$(PARTITION_STAMPS)/synth.done: $(PARTITION_STAMPS)/synth.key
	$(call orfs,gbdt_partition) do-yosys-canonicalize do-yosys do-1_synth
	$(call orfs,gbdt_partition) run RUN_SCRIPT=$(CURDIR)/flow/common/count_cells.tcl \
	  RUN_LOG_NAME_STEM=1_cell_count
	touch $@

partition-synth: $(PARTITION_STAMPS)/synth.done

# ============================================================================
# Partition floorplan
# ============================================================================

$(eval $(call stage_key,gbdt_partition,floorplan, \
  $(PARTITION_RESULTS)/1_2_yosys.v flow/gbdt_partition/floorplan.tcl \
  flow/gbdt_partition/pdn.tcl scripts/scan/swap_scan_flops.tcl, \
  synth,$(PARTITION_RESULTS)/2_floorplan.odb))

$(PARTITION_STAMPS)/floorplan.done: $(PARTITION_STAMPS)/floorplan.key
	$(call orfs,gbdt_partition) do-floorplan
	touch $@

partition-floorplan: $(PARTITION_STAMPS)/floorplan.done

# ============================================================================
# Partition placement
# ============================================================================

$(eval $(call stage_key,gbdt_partition,global_place, \
  scripts/scan/stitch_scan_chains.tcl flow/common/global_place_done.tcl, \
  floorplan,$(PARTITION_RESULTS)/3_3_place_gp.odb))

$(PARTITION_STAMPS)/global_place.done: $(PARTITION_STAMPS)/global_place.key
	$(call orfs,gbdt_partition) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

partition-global-place: $(PARTITION_STAMPS)/global_place.done

$(eval $(call stage_key,gbdt_partition,place, \
  flow/common/repair_setup.tcl, \
  global_place,$(PARTITION_RESULTS)/3_place.odb))

$(PARTITION_STAMPS)/place.done: $(PARTITION_STAMPS)/place.key
	$(call orfs,gbdt_partition) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	touch $@

partition-place: $(PARTITION_STAMPS)/place.done partition-report

# ============================================================================
# Partition clock tree
# ============================================================================

$(eval $(call stage_key,gbdt_partition,cts, \
  flow/common/detach_macro_clocks.tcl flow/common/clock_taps.tcl \
  flow/common/cts_done.tcl flow/common/set_rc.tcl constraints/gbdt_partition.sdc \
  scripts/scan/order_chains_by_leaf.tcl flow/common/relocate_clock_buffers.tcl \
  flow/common/feed_clock_cells.tcl flow/common/balance_gates.tcl flow/common/clock_tree_procs.tcl, \
  place,$(PARTITION_RESULTS)/4_cts.odb))

$(PARTITION_STAMPS)/cts.done: $(PARTITION_STAMPS)/cts.key
	$(call orfs,gbdt_partition) do-cts
	STAGE_DB=4_cts.odb $(call orfs,gbdt_partition) run \
	  RUN_SCRIPT=$(CURDIR)/flow/common/report_clock_tree.tcl RUN_LOG_NAME_STEM=4_clock_tree
	touch $@

partition-cts: $(PARTITION_STAMPS)/cts.done

# ============================================================================
# Partition routing
# ============================================================================

$(eval $(call stage_key,gbdt_partition,global_route, \
  flow/common/balance_after_global_route.tcl flow/common/balance_gates.tcl \
  flow/common/clock_tree_procs.tcl, \
  cts,$(PARTITION_RESULTS)/5_1_grt.odb))

$(PARTITION_STAMPS)/global_route.done: $(PARTITION_STAMPS)/global_route.key
	$(call orfs,gbdt_partition) run RUN_SCRIPT=$(CURDIR)/flow/common/balance_after_global_route.tcl \
	  RUN_LOG_NAME_STEM=5_0_clock_balance
	$(call orfs,gbdt_partition) do-5_1_grt
	touch $@

partition-global-route: $(PARTITION_STAMPS)/global_route.done

$(eval $(call stage_key,gbdt_partition,route,, \
  global_route,$(PARTITION_RESULTS)/5_route.odb))

$(PARTITION_STAMPS)/route.done: $(PARTITION_STAMPS)/route.key
	$(call orfs,gbdt_partition,$(CORES_gbdt_partition_route)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

partition-route: $(PARTITION_STAMPS)/route.done

# ============================================================================
# Partition repairs on the routed database
# ============================================================================

$(eval $(call stage_key,gbdt_partition,fix, \
  flow/common/fix_routed.tcl flow/common/extract_routed.tcl, \
  route,$(PARTITION_RESULTS)/5_4_fix.odb))

$(PARTITION_STAMPS)/fix.done: $(PARTITION_STAMPS)/fix.key
	$(call orfs,gbdt_partition,$(CORES_gbdt_partition_fix)) run \
	  RUN_SCRIPT=$(CURDIR)/flow/common/fix_routed.tcl RUN_LOG_NAME_STEM=5_4_fix
	cp $(PARTITION_RESULTS)/5_4_fix.odb $(PARTITION_RESULTS)/5_route.odb
	touch $@

partition-fix: $(PARTITION_STAMPS)/fix.done

# ============================================================================
# Partition finishing
# ============================================================================

$(eval $(call stage_key,gbdt_partition,final,, \
  fix,$(PARTITION_RESULTS)/6_final.gds))

$(PARTITION_STAMPS)/final.done: $(PARTITION_STAMPS)/final.key
	$(call orfs,gbdt_partition) do-finish do-gds
	STAGE_DB=6_final.odb $(call orfs,gbdt_partition) run \
	  RUN_SCRIPT=$(CURDIR)/flow/common/count_cells.tcl RUN_LOG_NAME_STEM=6_cell_count
	STAGE_DB=6_final.odb SPEF_FILE=$(CURDIR)/$(PARTITION_RESULTS)/6_final.spef $(call orfs,gbdt_partition) run \
	  RUN_SCRIPT=$(CURDIR)/flow/common/report_clock_tree.tcl RUN_LOG_NAME_STEM=6_clock_tree
	touch $@

partition-final: $(PARTITION_STAMPS)/final.done

# ============================================================================
# Partition hand-off views
# ============================================================================

# Liberty for SS, TT and FF, each from a session with that corner alone,
# the abstract, the pin list, and copies of the layout, netlist,
# parasitics and constraints. Another revision, such as the ECO, gives its
# results folder, its views folder and the functional SDC that its Liberty
# is written from, for example
#   make partition-views VIEWS_RESULTS=build/gbdt_partition_eco/results \
#     VIEWS_DIR=build/gbdt_partition_eco/views VIEWS_SDC=constraints/gbdt_partition_eco_func.sdc
partition-views: VIEWS_RESULTS = $(PARTITION_RESULTS)
partition-views: VIEWS_DIR     = $(PARTITION)/views
partition-views: VIEWS_SDC     = constraints/gbdt_partition_func.sdc

# The folders are passed to ORFS as absolute paths on its command line. A
# folder given on this make's command line would otherwise reach ORFS
# through MAKEFLAGS, relative to the wrong directory.
#
# The views are written into a folder of their own, which replaces the
# views folder only once every file is in it. A run stopped while writing
# once left the partition's folder with its SS view alone; the top then
# took the early abstract in its place and renewed every stage key of the
# top.
VIEWS_NEW  = $(VIEWS_DIR).new
VIEWS_ARGS = VIEWS_RESULTS=$(abspath $(VIEWS_RESULTS)) VIEWS_DIR=$(abspath $(VIEWS_NEW)) \
  VIEWS_SDC=$(abspath $(VIEWS_SDC))

partition-views: $(PARTITION_STAMPS)/final.done flow/common/write_views.tcl
	rm -rf $(VIEWS_NEW) && mkdir -p $(VIEWS_NEW)
	for corner in slow typical fast; do \
	  $(call orfs,gbdt_partition) run CORNERS=$$corner $(VIEWS_ARGS) \
	    RUN_SCRIPT=$(CURDIR)/flow/common/write_views.tcl RUN_LOG_NAME_STEM=7_views_$$corner || exit 1; \
	done
	cp $(VIEWS_RESULTS)/6_final.gds  $(VIEWS_NEW)/gbdt_partition.gds
	cp $(VIEWS_RESULTS)/6_final.v    $(VIEWS_NEW)/gbdt_partition.v
	cp $(VIEWS_RESULTS)/6_final.spef $(VIEWS_NEW)/gbdt_partition.spef
	rm -rf $(VIEWS_DIR) && mv $(VIEWS_NEW) $(VIEWS_DIR)

# ============================================================================
# Partition reports and checks
# ============================================================================

partition-report: $(PARTITION_STAMPS)/place.done
	STAGE_DB=3_place.odb $(call orfs,gbdt_partition) run \
	  RUN_SCRIPT=$(CURDIR)/flow/common/count_cells.tcl RUN_LOG_NAME_STEM=3_cell_count
	for mode in func shift; do \
	  STAGE_DB=3_place.odb SDC_MODE=$$mode $(call orfs,gbdt_partition) run \
	    RUN_SCRIPT=$(CURDIR)/flow/common/report_timing.tcl RUN_LOG_NAME_STEM=3_timing_$$mode || exit 1; \
	done
	STAGE_DB=3_place.odb $(call orfs,gbdt_partition) run \
	  RUN_SCRIPT=$(CURDIR)/flow/common/report_congestion.tcl RUN_LOG_NAME_STEM=3_congestion

# The GUI's offscreen platform draws without a display.
partition-image: $(PARTITION_STAMPS)/place.done
	mkdir -p $(PARTITION)/xdg && chmod 700 $(PARTITION)/xdg
	STAGE_DB=3_place.odb IMAGE_FILE=$(CURDIR)/runs/gbdt_partition_place.png \
	  QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(CURDIR)/$(PARTITION)/xdg \
	  $(call orfs,gbdt_partition) run RUN_SCRIPT=$(CURDIR)/flow/common/save_image.tcl \
	  RUN_LOG_NAME_STEM=3_image

partition-final-image: $(PARTITION_STAMPS)/final.done
	mkdir -p $(PARTITION)/xdg && chmod 700 $(PARTITION)/xdg
	STAGE_DB=6_final.odb IMAGE_FILE=$(CURDIR)/runs/gbdt_partition_route.png \
	  QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(CURDIR)/$(PARTITION)/xdg \
	  $(call orfs,gbdt_partition) run RUN_SCRIPT=$(CURDIR)/flow/common/save_image.tcl \
	  RUN_LOG_NAME_STEM=6_image

ci-partition: $(PARTITION_STAMPS)/global_place.done
	for mode in func shift; do \
	  STAGE_DB=3_3_place_gp.odb SDC_MODE=$$mode $(call orfs,gbdt_partition) run \
	    RUN_SCRIPT=$(CURDIR)/flow/common/check_stage.tcl RUN_LOG_NAME_STEM=3_check_$$mode || exit 1; \
	done
	signoff run signoff/gbdt_partition.toml --early $(PARTITION_RESULTS)/3_3_place_gp.odb

clean-partition:
	rm -rf $(PARTITION)

-include flow/gbdt_cluster/top.mk
-include flow/common/eco.mk
-include flow/common/views_check.mk
-include scripts/checks/checks.mk

# ============================================================================
# Hold buffers and clock trees
# ============================================================================

# Hold buffers by class, and clock insertion and skew, of both routed levels
# at SS and FF, one corner in each session.
.PHONY: hold-report
hold-report: $(PARTITION_STAMPS)/final.done $(TOP_STAMPS)/final.done
	for corner in slow fast; do \
	  for level in gbdt_partition gbdt_cluster; do \
	    STAGE_DB=6_final.odb $(call orfs,$$level) run CORNERS=$$corner \
	      RUN_SCRIPT=$(CURDIR)/flow/common/report_hold_buffers.tcl \
	      RUN_LOG_NAME_STEM=6_hold_buffers_$$corner || exit 1; \
	  done; \
	done

# Register clock arrivals by clock-gate branch, late at SS and early at FF,
# of one level's database with the parasitics named, for example
#   make clock-trace TRACE_LEVEL=gbdt_cluster TRACE_DB=5_1_grt.odb TRACE_PARASITICS=global_route
# The database must exist. The target never builds a stage.
TRACE_LEVEL       ?= gbdt_cluster
TRACE_DB          ?= 5_1_grt.odb
TRACE_PARASITICS  ?= global_route
.PHONY: clock-trace
clock-trace:
	test -e build/$(TRACE_LEVEL)/results/$(TRACE_DB)
	for corner in slow fast; do \
	  STAGE_DB=$(TRACE_DB) TRACE_PARASITICS=$(TRACE_PARASITICS) $(call orfs,$(TRACE_LEVEL)) run \
	    CORNERS=$$corner RUN_SCRIPT=$(CURDIR)/flow/common/trace_clock_tree.tcl \
	    RUN_LOG_NAME_STEM=clock_trace_$(basename $(TRACE_DB))_$(TRACE_PARASITICS)_$$corner || exit 1; \
	done

# Clock offsets of the registers on port paths from their clock's mean
# arrival, of both routed levels at SS and FF, one corner in each session.
.PHONY: port-offsets
port-offsets: $(PARTITION_STAMPS)/final.done $(TOP_STAMPS)/final.done
	for corner in slow fast; do \
	  for level in gbdt_partition gbdt_cluster; do \
	    STAGE_DB=6_final.odb $(call orfs,$$level) run CORNERS=$$corner \
	      RUN_SCRIPT=$(CURDIR)/flow/common/report_port_offsets.tcl \
	      RUN_LOG_NAME_STEM=6_port_offsets_$$corner || exit 1; \
	  done; \
	done

# ============================================================================
# Pin documents
# ============================================================================

# The partition's pin order and the cluster's pin list, written into doc/
# from the routed databases.
.PHONY: pin-docs
pin-docs: $(PARTITION_STAMPS)/final.done $(TOP_STAMPS)/final.done flow/common/pin_document.py
	openroad -no_splash -exit -python flow/common/pin_document.py order \
	  $(PARTITION_RESULTS)/6_final.odb doc/gbdt_partition_pins.rst
	openroad -no_splash -exit -python flow/common/pin_document.py list \
	  $(TOP_RESULTS)/6_final.odb doc/gbdt_cluster_pins.rst

# ============================================================================
# Sign-off
# ============================================================================

# Both revisions of every level from their sources to GDS and views, the
# sign-off command on each, then the project's own checks, with independent
# steps side by side (flow/common/signoff_all.sh gives the order).
.PHONY: signoff
signoff:
	MAKE='$(MAKE)' flow/common/signoff_all.sh

# ============================================================================
# Continuous integration
# ============================================================================

# Other makefiles add their own CI targets to CI_TARGETS.
ci: ci-function ci-partition $(CI_TARGETS) ci-floorplan

# The floorplan check and its fault self-test need the placed top.
.PHONY: ci-floorplan
ci-floorplan: ci-partition
	$(MAKE) --no-print-directory top-check-floorplan check-floorplan-selftest

# Lock, design description, testbench, coverage and mutants of both levels,
# lock and design description of the ECO revision, and the reset window
# check on the RTL. The partition is tested where it stands, by the
# cluster's testbench.
.PHONY: ci-function
ci-function:
	signoff run signoff/gbdt_partition.toml --only lock,design,bench,coverage,mutants \
	  --out build/signoff/ci_gbdt_partition
	signoff run signoff/gbdt_cluster.toml --only lock,design,bench,coverage,mutants \
	  --out build/signoff/ci_gbdt_cluster
	signoff run signoff/gbdt_partition_eco.toml --only lock,design --out build/signoff/ci_gbdt_partition_eco
	signoff run signoff/gbdt_cluster_eco.toml --only lock,design --out build/signoff/ci_gbdt_cluster_eco
	$(MAKE) --no-print-directory own-reset-window
