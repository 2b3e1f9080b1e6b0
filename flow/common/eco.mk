# ============================================================================
# eco.mk : timing ECO rounds on the routed base databases
# ============================================================================

.PHONY: partition-eco partition-eco-views top-eco top-eco-views eco

PARTITION_ECO         = build/gbdt_partition_eco
PARTITION_ECO_RESULTS = $(PARTITION_ECO)/results
PARTITION_ECO_STAMPS  = $(PARTITION_ECO)/stamps
TOP_ECO               = build/gbdt_cluster_eco
TOP_ECO_RESULTS       = $(TOP_ECO)/results
TOP_ECO_STAMPS        = $(TOP_ECO)/stamps

# The ECO partition's views stand in for the base ones at the top's round.
ECO_PARTITION_VIEWS = $(CURDIR)/$(PARTITION_ECO)/views

# Setup is repaired to 10 ps beyond 0.909 ns, because the round routes
# every signal net again after the repair, which moved the top's hold by
# about 6 ps. Vt swaps come first, then sizing, then buffering.
ECO_SETTINGS = FIX_INPUT_DB=base_6_final.odb FIX_OUTPUT_DB=5_4_eco.odb \
  FIX_REPAIR_SETUP=1 FIX_SETUP_MARGIN=10 FIX_SETUP_SEQUENCE=vt_swap,sizeup,buffer

# The touch-up after the round mends setup within 5 ps; a wider margin
# swaps hold buffers on paths that already meet timing. Hold, the rounds
# and the whole reroute of each round are as on the base top.
ECO_TOUCHUP_SETTINGS = TOUCHUP_SETUP_MARGIN=5 TOUCHUP_HOLD_TARGET=5 TOUCHUP_ROUNDS=3 TOUCHUP_REROUTE=all

# ============================================================================
# Stage keys
# ============================================================================

# As stage_key in orfs.mk, for a revision folder whose stage before is the
# base level's finished database.
# $(1) level, $(2) revision folder, $(3) input files, $(4) base stamp,
# $(5) result, $(6) settings passed on the command line
define eco_key
build/$(2)/stamps/eco.key: FORCE | $(4)
	@mkdir -p $$(@D)
	@{ sha256sum $(3) $(basename $(4)).key; \
	   cat flow/common/asap7.mk flow/$(1)/config.mk; \
	   echo '$(DONT_USE_CELLS) $(NUM_CORES) threads $(CORES_$(1)_fix) $(6)'; } | sha256sum > $$@.new
	@if [ ! -e $(5) ] || ! cmp -s $$@.new $$@; then mv $$@.new $$@; else rm $$@.new; fi
endef

ECO_SCRIPTS = flow/common/fix_routed.tcl flow/common/extract_routed.tcl

# ============================================================================
# Partition round
# ============================================================================

# The round starts from a copy of the base's final database, so that the
# base stays as it is. The finishing steps then read the round's database
# and constraints as the router's.
$(eval $(call eco_key,gbdt_partition,gbdt_partition_eco, \
  $(ECO_SCRIPTS) constraints/gbdt_partition.sdc constraints/gbdt_partition_eco.sdc, \
  $(PARTITION_STAMPS)/final.done,$(PARTITION_ECO_RESULTS)/6_final.gds,$(ECO_SETTINGS)))

$(PARTITION_ECO_STAMPS)/eco.done: $(PARTITION_ECO_STAMPS)/eco.key
	rm -rf $(PARTITION_ECO)/results $(PARTITION_ECO)/logs $(PARTITION_ECO)/reports $(PARTITION_ECO)/objects
	mkdir -p $(PARTITION_ECO_RESULTS)
	cp $(PARTITION_RESULTS)/6_final.odb $(PARTITION_ECO_RESULTS)/base_6_final.odb
	$(call orfs,gbdt_partition,$(CORES_gbdt_partition_fix),gbdt_partition_eco) run \
	  RUN_SCRIPT=$(CURDIR)/flow/common/fix_routed.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  FIX_SDC=$(CURDIR)/constraints/gbdt_partition_eco.sdc $(ECO_SETTINGS)
	cp $(PARTITION_ECO_RESULTS)/5_4_eco.odb $(PARTITION_ECO_RESULTS)/5_route.odb
	cp $(PARTITION_ECO_RESULTS)/5_4_eco.sdc $(PARTITION_ECO_RESULTS)/5_route.sdc
	$(call orfs,gbdt_partition,,gbdt_partition_eco) do-finish do-gds
	STAGE_DB=6_final.odb $(call orfs,gbdt_partition,,gbdt_partition_eco) run \
	  RUN_SCRIPT=$(CURDIR)/flow/common/count_cells.tcl RUN_LOG_NAME_STEM=6_cell_count
	touch $@

partition-eco: $(PARTITION_ECO_STAMPS)/eco.done

# Views of the round, from the ECO's functional constraints
$(PARTITION_ECO_STAMPS)/views.done: $(PARTITION_ECO_STAMPS)/eco.done flow/common/write_views.tcl
	$(MAKE) --no-print-directory partition-views VIEWS_RESULTS=$(PARTITION_ECO_RESULTS) \
	  VIEWS_DIR=$(PARTITION_ECO)/views VIEWS_SDC=constraints/gbdt_partition_eco_func.sdc
	touch $@

partition-eco-views: $(PARTITION_ECO_STAMPS)/views.done

# ============================================================================
# Top round
# ============================================================================

# The top's round reads the ECO partition's views, so it follows them.
$(eval $(call eco_key,gbdt_cluster,gbdt_cluster_eco, \
  $(ECO_SCRIPTS) flow/common/route_retry.tcl flow/common/touchup_routed.tcl constraints/gbdt_cluster.sdc constraints/gbdt_cluster_eco.sdc \
  $(PARTITION_ECO_STAMPS)/eco.key, \
  $(TOP_STAMPS)/final.done,$(TOP_ECO_RESULTS)/6_final.gds,$(ECO_SETTINGS) $(ECO_TOUCHUP_SETTINGS)))

$(TOP_ECO_STAMPS)/eco.done: $(TOP_ECO_STAMPS)/eco.key $(PARTITION_ECO_STAMPS)/views.done
	rm -rf $(TOP_ECO)/results $(TOP_ECO)/logs $(TOP_ECO)/reports $(TOP_ECO)/objects
	mkdir -p $(TOP_ECO_RESULTS)
	cp $(TOP_RESULTS)/6_final.odb $(TOP_ECO_RESULTS)/base_6_final.odb
	$(call orfs,gbdt_cluster,$(CORES_gbdt_cluster_fix),gbdt_cluster_eco) run \
	  RUN_SCRIPT=$(CURDIR)/flow/common/fix_routed.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  PARTITION_VIEWS=$(ECO_PARTITION_VIEWS) \
	  FIX_SDC=$(CURDIR)/constraints/gbdt_cluster_eco.sdc $(ECO_SETTINGS)
	$(call orfs,gbdt_cluster,$(CORES_gbdt_cluster_fix),gbdt_cluster_eco) run \
	  CORNERS='slow typical fast' TYPICAL_LIB_FILES='$(TOP_TYPICAL_LIBS)' \
	  RUN_SCRIPT=$(CURDIR)/flow/common/touchup_routed.tcl RUN_LOG_NAME_STEM=5_5_touchup \
	  PARTITION_VIEWS=$(ECO_PARTITION_VIEWS) \
	  TOUCHUP_INPUT_DB=5_4_eco.odb TOUCHUP_OUTPUT_DB=5_5_eco_touchup.odb \
	  TOUCHUP_SDC=$(CURDIR)/constraints/gbdt_cluster_eco.sdc $(ECO_TOUCHUP_SETTINGS)
	cp $(TOP_ECO_RESULTS)/5_5_eco_touchup.odb $(TOP_ECO_RESULTS)/5_route.odb
	cp $(TOP_ECO_RESULTS)/5_4_eco.sdc $(TOP_ECO_RESULTS)/5_route.sdc
	$(call orfs,gbdt_cluster,,gbdt_cluster_eco) do-finish do-gds PARTITION_VIEWS=$(ECO_PARTITION_VIEWS)
	STAGE_DB=6_final.odb $(call orfs,gbdt_cluster,,gbdt_cluster_eco) run \
	  RUN_SCRIPT=$(CURDIR)/flow/common/count_cells.tcl RUN_LOG_NAME_STEM=6_cell_count \
	  PARTITION_VIEWS=$(ECO_PARTITION_VIEWS)
	touch $@

top-eco: $(TOP_ECO_STAMPS)/eco.done

top-eco-views: $(TOP_ECO_STAMPS)/eco.done
	$(MAKE) --no-print-directory top-views VIEWS_RESULTS=$(TOP_ECO_RESULTS) \
	  VIEWS_DIR=$(TOP_ECO)/views VIEWS_SDC=constraints/gbdt_cluster_eco_func.sdc \
	  VIEWS_PARTITION=$(PARTITION_ECO)/views

eco: partition-eco top-eco

# ============================================================================
# Hand-off constraints
# ============================================================================

# SDC by mode for each view folder: the project's constraints read on the
# routed database and written by OpenSTA, then read back alone in a session
# of their own, which fails unless every port's slack is the same.
# $(1) level, $(2) build folder, $(3) mode:sdc list, $(4) partition views
handoff_sdc = for entry in $(3); do \
    mode=$${entry%%:*}; sdc=$${entry\#*:}; out=$(CURDIR)/build/$(2)/views/$(1)_$$mode.sdc; \
    for step in write verify; do \
      $(call orfs,$(1),,$(2)) run CORNERS=slow HANDOFF_STEP=$$step \
        HANDOFF_RESULTS=$(CURDIR)/build/$(2)/results HANDOFF_SDC=$(CURDIR)/$$sdc HANDOFF_OUT=$$out \
        $(if $(4),PARTITION_VIEWS=$(CURDIR)/$(4)) \
        RUN_SCRIPT=$(CURDIR)/flow/common/write_handoff_sdc.tcl \
        RUN_LOG_NAME_STEM=7_handoff_$${mode}_$$step || exit 1; \
    done; \
  done

.PHONY: handoff-sdc partition-handoff-sdc top-handoff-sdc partition-eco-handoff-sdc top-eco-handoff-sdc
partition-handoff-sdc:
	$(call handoff_sdc,gbdt_partition,gbdt_partition, \
	  func:constraints/gbdt_partition_func.sdc shift:constraints/gbdt_partition_shift.sdc)
top-handoff-sdc:
	$(call handoff_sdc,gbdt_cluster,gbdt_cluster, \
	  func:constraints/gbdt_cluster_func.sdc shift:constraints/gbdt_cluster_shift.sdc,build/gbdt_partition/views)
partition-eco-handoff-sdc:
	$(call handoff_sdc,gbdt_partition,gbdt_partition_eco, \
	  func:constraints/gbdt_partition_eco_func.sdc shift:constraints/gbdt_partition_shift.sdc)
top-eco-handoff-sdc:
	$(call handoff_sdc,gbdt_cluster,gbdt_cluster_eco, \
	  func:constraints/gbdt_cluster_eco_func.sdc shift:constraints/gbdt_cluster_shift.sdc,build/gbdt_partition_eco/views)
handoff-sdc: partition-handoff-sdc top-handoff-sdc partition-eco-handoff-sdc top-eco-handoff-sdc

# The comparison seen to fail: a copy of the partition's functional hand-off
# SDC with the setup budget of result_credit raised from 300 to 600 ps must
# be refused.
.PHONY: handoff-sdc-selftest
handoff-sdc-selftest:
	rm -rf build/handoff_selftest && mkdir -p build/handoff_selftest
	sed 's/^\(set_input_delay\) 300\.0000 \(.*-max.*result_credit\)/\1 600.0000 \2/' \
	  build/gbdt_partition/views/gbdt_partition_func.sdc > build/handoff_selftest/bad.sdc
	! cmp -s build/handoff_selftest/bad.sdc build/gbdt_partition/views/gbdt_partition_func.sdc
	cp build/gbdt_partition/views/gbdt_partition_func.sdc.slack build/handoff_selftest/bad.sdc.slack
	if $(call orfs,gbdt_partition) run CORNERS=slow HANDOFF_STEP=verify \
	    HANDOFF_RESULTS=$(CURDIR)/$(PARTITION_RESULTS) HANDOFF_OUT=$(CURDIR)/build/handoff_selftest/bad.sdc \
	    RUN_SCRIPT=$(CURDIR)/flow/common/write_handoff_sdc.tcl RUN_LOG_NAME_STEM=7_handoff_selftest \
	    > build/handoff_selftest/verify.log 2>&1; then \
	  echo "handoff sdc self-test: the altered SDC was accepted"; exit 1; \
	else \
	  grep "handoff sdc:" build/handoff_selftest/verify.log; echo "handoff sdc self-test: the altered SDC was refused"; \
	fi
