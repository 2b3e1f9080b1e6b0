# ============================================================================
# top.mk : cluster top level, synthesis to hand-off views
# ============================================================================

.PHONY: top-abstract top-synth top-floorplan top-global-place top-place
.PHONY: top-report top-image top-check-floorplan check-floorplan-selftest clean-top
.PHONY: top-cts top-global-route top-route top-touchup top-final top-final-report top-final-image top-bumps ci-top
.PHONY: top-views

TOP         = build/gbdt_cluster
TOP_RESULTS = $(TOP)/results
TOP_STAMPS  = $(TOP)/stamps

# The partition's hand-off views stand in for the early ones once they
# exist, as in config.mk.
PARTITION_HANDOFF = build/gbdt_partition/views
ifneq ($(wildcard $(PARTITION_HANDOFF)/gbdt_partition_ff.lib),)
TOP_VIEWS      = $(PARTITION_HANDOFF)
TOP_VIEWS_DONE =
else
TOP_VIEWS      = $(TOP)/abstract
TOP_VIEWS_DONE = $(TOP_STAMPS)/abstract.done
endif

TOP_RTL = rtl/gbdt_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv))

# ============================================================================
# Partition views
# ============================================================================

# The views are written again whenever the partition's placed database
# changes, from a copy, so that a partition run under way cannot change them
# midway. The database is a prerequisite rather than the partition's stamp,
# so that no top target starts a partition run. Each corner is written in a
# session of its own.
# The latest of the partition's final, clock tree, placement and global
# placement databases, with the final parasitics where they exist. A view
# from before the tree has an unbuffered clock pin of about 1.6 pF and no
# insertion delay, so it serves only up to placement. CI builds the
# partition only through global placement.
PARTITION_STAGE_DB ?= $(firstword $(wildcard build/gbdt_partition/results/6_final.odb \
                        build/gbdt_partition/results/4_cts.odb \
                        build/gbdt_partition/results/3_place.odb) \
                        build/gbdt_partition/results/3_3_place_gp.odb)

$(TOP_STAMPS)/abstract.done: $(PARTITION_STAGE_DB)
	mkdir -p $(TOP)/abstract/source $(TOP_STAMPS)
	rm -f $(TOP)/abstract/source/*
	cp $(PARTITION_STAGE_DB) $(wildcard $(basename $(PARTITION_STAGE_DB)).spef) $(TOP)/abstract/source/
	for corner in slow typical fast; do \
	  STAGE_DB=$(CURDIR)/$(TOP)/abstract/source/$(notdir $(PARTITION_STAGE_DB)) \
	    ABSTRACT_DIR=$(CURDIR)/$(TOP)/abstract \
	    $(call orfs,gbdt_partition) run RUN_SCRIPT=$(CURDIR)/flow/gbdt_cluster/abstract.tcl \
	    CORNERS=$$corner LOG_DIR=$(CURDIR)/$(TOP)/logs RUN_LOG_NAME_STEM=0_abstract_$$corner || exit 1; \
	done
	touch $@

top-abstract: $(TOP_STAMPS)/abstract.done

# ============================================================================
# Top synthesis
# ============================================================================

$(eval $(call stage_key,gbdt_cluster,synth, \
  $(TOP_RTL) constraints/gbdt_cluster.sdc flow/common/set_rc.tcl \
  $(TOP_VIEWS)/gbdt_partition_ss.lib $(wildcard $(TOP_VIEWS)/gbdt_partition_*.lib), \
  ,$(TOP_RESULTS)/1_synth.odb))

$(TOP_STAMPS)/synth.key: $(TOP_VIEWS_DONE)

$(TOP_STAMPS)/synth.done: $(TOP_STAMPS)/synth.key
	$(call orfs,gbdt_cluster) do-yosys-canonicalize do-yosys do-1_synth
	$(call orfs,gbdt_cluster) run RUN_SCRIPT=$(CURDIR)/flow/common/count_cells.tcl \
	  RUN_LOG_NAME_STEM=1_cell_count
	touch $@

top-synth: $(TOP_STAMPS)/synth.done

# ============================================================================
# Top floorplan
# ============================================================================

$(eval $(call stage_key,gbdt_cluster,floorplan, \
  $(TOP_RESULTS)/1_2_yosys.v $(TOP_VIEWS)/gbdt_partition.lef \
  flow/gbdt_cluster/pre_floorplan.tcl flow/gbdt_cluster/floorplan.tcl flow/gbdt_cluster/pdn.tcl \
  scripts/scan/swap_scan_flops.tcl, \
  synth,$(TOP_RESULTS)/2_floorplan.odb))

$(TOP_STAMPS)/floorplan.done: $(TOP_STAMPS)/floorplan.key
	$(call orfs,gbdt_cluster) do-floorplan
	touch $@

top-floorplan: $(TOP_STAMPS)/floorplan.done

# ============================================================================
# Top placement
# ============================================================================

$(eval $(call stage_key,gbdt_cluster,global_place, \
  flow/gbdt_cluster/pins.tcl scripts/scan/stitch_scan_chains.tcl flow/gbdt_cluster/global_place_done.tcl, \
  floorplan,$(TOP_RESULTS)/3_3_place_gp.odb))

$(TOP_STAMPS)/global_place.done: $(TOP_STAMPS)/global_place.key
	$(call orfs,gbdt_cluster) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

top-global-place: $(TOP_STAMPS)/global_place.done

$(eval $(call stage_key,gbdt_cluster,place, \
  flow/common/repair_setup.tcl, \
  global_place,$(TOP_RESULTS)/3_place.odb))

$(TOP_STAMPS)/place.done: $(TOP_STAMPS)/place.key
	$(call orfs,gbdt_cluster) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	touch $@

top-place: $(TOP_STAMPS)/place.done top-check-floorplan check-floorplan-selftest top-report

# ============================================================================
# Top clock tree
# ============================================================================

$(eval $(call stage_key,gbdt_cluster,cts, \
  flow/gbdt_cluster/detach_clocks.tcl flow/common/clock_taps.tcl flow/common/balance_gates.tcl \
  flow/common/relocate_clock_buffers.tcl scripts/scan/order_chains_by_leaf.tcl \
  flow/common/clock_tree_procs.tcl flow/common/clock_keepout.tcl \
  flow/gbdt_cluster/cts_done.tcl flow/gbdt_cluster/branch_feeders.tcl flow/common/set_rc.tcl \
  $(wildcard $(TOP_VIEWS)/gbdt_partition_*.lib), \
  place,$(TOP_RESULTS)/4_cts.odb))

$(TOP_STAMPS)/cts.done: $(TOP_STAMPS)/cts.key
	$(call orfs,gbdt_cluster) do-cts
	STAGE_DB=4_cts.odb $(call orfs,gbdt_cluster) run \
	  RUN_SCRIPT=$(CURDIR)/flow/gbdt_cluster/report_clock_tree.tcl RUN_LOG_NAME_STEM=4_clock_tree
	touch $@

top-cts: $(TOP_STAMPS)/cts.done

# ============================================================================
# Top routing
# ============================================================================

$(eval $(call stage_key,gbdt_cluster,global_route, \
  flow/gbdt_cluster/global_route_start.tcl flow/common/balance_after_global_route.tcl \
  flow/common/balance_gates.tcl flow/common/clock_tree_procs.tcl flow/gbdt_cluster/balance_trunk.tcl \
  flow/gbdt_cluster/branch_feeders.tcl, \
  cts,$(TOP_RESULTS)/5_1_grt.odb))

$(TOP_STAMPS)/global_route.done: $(TOP_STAMPS)/global_route.key
	$(call orfs,gbdt_cluster) run RUN_SCRIPT=$(CURDIR)/flow/common/balance_after_global_route.tcl \
	  RUN_LOG_NAME_STEM=5_0_clock_balance
	$(call orfs,gbdt_cluster) do-5_1_grt
	touch $@

top-global-route: $(TOP_STAMPS)/global_route.done

$(eval $(call stage_key,gbdt_cluster,route,, \
  global_route,$(TOP_RESULTS)/5_route.odb))

$(TOP_STAMPS)/route.done: $(TOP_STAMPS)/route.key
	$(call orfs,gbdt_cluster,$(CORES_gbdt_cluster_route)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

top-route: $(TOP_STAMPS)/route.done

# ============================================================================
# Top repairs on the routed database
# ============================================================================

# Misses at sign-off's limits on the routed database are repaired here, in
# at most three rounds, each ending with the whole design routed again and
# extracted: hold below the target by delay cells, setup by faster cells
# in place of hold buffers where hold keeps its margin, slew on a data pin
# far from its driver by a repeater halfway along, other slew by stronger
# drivers or, at a register or macro clock pin, judged at the typical
# corner against sign-off's clock limit, by a split clock leaf. The result
# replaces 5_route.odb, which the stock finishing steps read. The repair
# stage of fix_routed.tcl serves the top's ECO round only.
#
# The setup margin is 15 ps. The stream inputs' budgets refer to the mean
# clock arrival of the registers. Sign-off and the flow time the partitions
# by their views, flat timing counts the partitions' registers as well, and
# that mean lies up to about 10 ps later at SS in flat timing. 15 ps keeps
# the input paths through hold buffers met under both references.
#
# The hold target is 5 ps. Flat timing reads hold at the partitions' inputs
# about 1.5 ps worse at FF than sign-off, which times the partitions by
# their views, and each round's routing moves hold by a few ps. An endpoint
# below 5 ps at any corner gets a delay cell where setup keeps 75 ps.
#
# Every signal net but the untouched clock nets is routed again in each
# round (TOUCHUP_REROUTE=all), since a router start on the read-back top
# costs as much as the route stage's whole run.
TOP_TOUCHUP_SETTINGS = TOUCHUP_SETUP_MARGIN=15 TOUCHUP_HOLD_TARGET=5 TOUCHUP_ROUNDS=3 TOUCHUP_REROUTE=all
$(eval $(call stage_key,gbdt_cluster,touchup, \
  flow/common/touchup_routed.tcl flow/common/route_retry.tcl flow/common/extract_routed.tcl, \
  route,$(TOP_RESULTS)/5_5_touchup.odb,$(TOP_TOUCHUP_SETTINGS)))

$(TOP_STAMPS)/touchup.done: $(TOP_STAMPS)/touchup.key
	$(call orfs,gbdt_cluster,$(CORES_gbdt_cluster_fix)) run CORNERS='slow typical fast' \
	  TYPICAL_LIB_FILES='$(TOP_TYPICAL_LIBS)' TOUCHUP_INPUT_DB=5_3_fillcell.odb \
	  RUN_SCRIPT=$(CURDIR)/flow/common/touchup_routed.tcl RUN_LOG_NAME_STEM=5_5_touchup \
	  $(TOP_TOUCHUP_SETTINGS)
	cp $(TOP_RESULTS)/5_5_touchup.odb $(TOP_RESULTS)/5_route.odb
	touch $@

top-touchup: $(TOP_STAMPS)/touchup.done

# ============================================================================
# Top finishing
# ============================================================================

$(eval $(call stage_key,gbdt_cluster,final, \
  flow/gbdt_cluster/final_rc.tcl $(wildcard $(TOP_VIEWS)/gbdt_partition.gds), \
  touchup,$(TOP_RESULTS)/6_final.gds))

$(TOP_STAMPS)/final.done: $(TOP_STAMPS)/final.key
	$(call orfs,gbdt_cluster) do-finish do-gds
	touch $@

top-final: $(TOP_STAMPS)/final.done top-final-report

top-final-report: $(TOP_STAMPS)/final.done
	STAGE_DB=6_final.odb $(call orfs,gbdt_cluster) run \
	  RUN_SCRIPT=$(CURDIR)/flow/common/count_cells.tcl RUN_LOG_NAME_STEM=6_cell_count
	STAGE_DB=6_final.odb SPEF_FILE=$(CURDIR)/$(TOP_RESULTS)/6_final.spef $(call orfs,gbdt_cluster) run \
	  RUN_SCRIPT=$(CURDIR)/flow/gbdt_cluster/report_clock_tree.tcl RUN_LOG_NAME_STEM=6_clock_tree
	for mode in func shift; do \
	  STAGE_DB=6_final.odb SDC_MODE=$$mode SPEF_FILE=$(CURDIR)/$(TOP_RESULTS)/6_final.spef \
	    $(call orfs,gbdt_cluster) run RUN_SCRIPT=$(CURDIR)/flow/common/report_timing.tcl \
	    RUN_LOG_NAME_STEM=6_timing_$$mode || exit 1; \
	done

top-final-image: $(TOP_STAMPS)/final.done
	openroad -no_splash -exit -python flow/gbdt_cluster/image.py \
	  $(TOP_RESULTS)/6_final.odb runs/gbdt_cluster_route.png 480

# ============================================================================
# Top reports and checks
# ============================================================================

top-report: $(TOP_STAMPS)/place.done
	STAGE_DB=3_place.odb $(call orfs,gbdt_cluster) run \
	  RUN_SCRIPT=$(CURDIR)/flow/common/count_cells.tcl RUN_LOG_NAME_STEM=3_cell_count
	STAGE_DB=3_place.odb $(call orfs,gbdt_cluster) run \
	  RUN_SCRIPT=$(CURDIR)/flow/common/report_timing.tcl RUN_LOG_NAME_STEM=3_timing

# Run inside the flow's environment, the check also reads the flow's halo
# and top routing layer.
top-check-floorplan: $(TOP_STAMPS)/place.done
	STAGE_DB=3_place.odb $(call orfs,gbdt_cluster) run \
	  RUN_SCRIPT=$(CURDIR)/scripts/checks/check_floorplan.py RUN_LOG_NAME_STEM=3_check_floorplan

top-image: $(TOP_STAMPS)/place.done
	openroad -no_splash -exit -python flow/gbdt_cluster/image.py \
	  $(TOP_RESULTS)/3_place.odb runs/gbdt_cluster_place.png 480

# The self-test writes faults into copies of the placed top and the
# partition's floorplan, and expects the check to catch each one.
check-floorplan-selftest: $(TOP_STAMPS)/place.done build/gbdt_partition/results/2_floorplan.odb
	$(or $(PYTHON_EXE),python3) tests/check_floorplan_selftest.py

clean-top:
	rm -rf $(TOP)

# Feed points for the drop analysis, pasted into signoff/gbdt_cluster.toml
# whenever the die changes.
top-bumps: $(TOP_STAMPS)/floorplan.done
	openroad -no_splash -exit -python flow/gbdt_cluster/bump_sources.py \
	  $(TOP_RESULTS)/2_floorplan.odb $(TOP)/bump_sources.toml

# ============================================================================
# Continuous integration
# ============================================================================

# The top's constraints are held to its limits on its synthesized netlist,
# about two and a half minutes after the partition's global placement. The
# floorplan check and its self-test need the placed top, another eight
# minutes, so they run with top-place and not here.
ci-top: $(PARTITION_STAMPS)/global_place.done
	$(MAKE) --no-print-directory top-synth
	signoff run signoff/gbdt_cluster.toml --early $(TOP_RESULTS)/1_2_yosys.v \
	  -D partition_lef=$(TOP_VIEWS)/gbdt_partition.lef \
	  -D partition_slow=$(TOP_VIEWS)/gbdt_partition_ss.lib \
	  -D partition_typical=$(TOP_VIEWS)/gbdt_partition_tt.lib \
	  -D partition_fast=$(TOP_VIEWS)/gbdt_partition_ff.lib

CI_TARGETS += ci-top

# ============================================================================
# Top hand-off views
# ============================================================================

# Liberty for SS, TT and FF, each from a session with that corner alone,
# the abstract, the pin list, and copies of the layout, netlist, parasitics
# and constraints. Another revision gives VIEWS_RESULTS, VIEWS_DIR and
# VIEWS_SDC as for partition-views, and VIEWS_PARTITION for the partition
# views that its top was built on. Without VIEWS_PARTITION the sessions
# load the partition views that config.mk chooses.
top-views: VIEWS_RESULTS   = $(TOP_RESULTS)
top-views: VIEWS_DIR       = $(TOP)/views
top-views: VIEWS_SDC       = constraints/gbdt_cluster_func.sdc
top-views: VIEWS_PARTITION =

# The typical corner's libraries are set here and not in config.mk, because
# any edit of config.mk renews every stage key of the top. The variables in
# them are expanded by ORFS.
TOP_TYPICAL_LIBS = $$(TC_NLDM_LIB_FILES) $$(SRAM_LIBS) $$(PARTITION_VIEWS)/gbdt_partition_tt.lib

# The APB and stream inputs reach their first cells over 40 to 80 um of
# wire, which the top's views must include (VIEWS_PORT_NETS). The partition's
# views are written without it. Their longest input wire (bcast_data[9],
# 35 um) costs 2 ps there, on the pessimistic side for hold.
VIEWS_TOP_ARGS = VIEWS_PORT_NETS=1

# The abstract covers every layer whole. open_abstract.py cuts the monitor
# keep-out and its corridor out of it again, from the database's own
# obstructions, opens M8 over the keep-out with the supply straps there as
# pin shapes, and checks the result.
top-views: $(TOP_STAMPS)/final.done flow/common/write_views.tcl flow/gbdt_cluster/open_abstract.py
	rm -rf $(VIEWS_NEW) && mkdir -p $(VIEWS_NEW)
	for corner in slow typical fast; do \
	  $(call orfs,gbdt_cluster) run CORNERS=$$corner $(VIEWS_ARGS) \
	    $(if $(VIEWS_PARTITION),PARTITION_VIEWS=$(abspath $(VIEWS_PARTITION))) \
	    TYPICAL_LIB_FILES='$(TOP_TYPICAL_LIBS)' $(VIEWS_TOP_ARGS) \
	    RUN_SCRIPT=$(CURDIR)/flow/common/write_views.tcl RUN_LOG_NAME_STEM=7_views_$$corner || exit 1; \
	done
	mv $(VIEWS_NEW)/gbdt_cluster.lef $(VIEWS_NEW)/gbdt_cluster_covered.lef
	openroad -no_splash -exit -python flow/gbdt_cluster/open_abstract.py $(VIEWS_RESULTS)/6_final.odb \
	  $(VIEWS_NEW)/gbdt_cluster_covered.lef $(VIEWS_NEW)/gbdt_cluster.lef
	rm $(VIEWS_NEW)/gbdt_cluster_covered.lef
	cp $(VIEWS_RESULTS)/6_final.gds  $(VIEWS_NEW)/gbdt_cluster.gds
	cp $(VIEWS_RESULTS)/6_final.v    $(VIEWS_NEW)/gbdt_cluster.v
	cp $(VIEWS_RESULTS)/6_final.spef $(VIEWS_NEW)/gbdt_cluster.spef
	rm -rf $(VIEWS_DIR) && mv $(VIEWS_NEW) $(VIEWS_DIR)
