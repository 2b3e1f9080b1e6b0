# ============================================================================
# checks.mk : the project's own sign-off checks and their bad cases
# ============================================================================

.PHONY: own-scan own-isolation own-xcheck own-reset-window own-flat-timing own-counts own-floorplan signoff-own
.PHONY: signoff-own-selftest
.PHONY: own-eco-changes signoff-own-eco

OWN_CHECKS            = scripts/checks
OWN_WORK              ?= build/checks
OWN_PYTHON            = $(or $(PYTHON_EXE),python3)
OWN_REVISION          ?= base
OWN_PARTITION_SIGNOFF ?= build/signoff/gbdt_partition
OWN_TOP_SIGNOFF       ?= build/signoff/gbdt_cluster
OWN_PARTITION_DB      ?= build/gbdt_partition/results/6_final.odb
OWN_TOP_DB            ?= build/gbdt_cluster/results/6_final.odb
OWN_PARTITION_PLACED  ?= build/gbdt_partition/results/3_place.odb
OWN_TOP_PLACED        ?= build/gbdt_cluster/results/3_place.odb
OWN_PARTITION_NETLIST ?= build/gbdt_partition/results/6_final.v
OWN_TOP_NETLIST       ?= build/gbdt_cluster/results/6_final.v

# ============================================================================
# Checks
# ============================================================================

# Scan shift of all 36 chains on the netlists that sign-off wrote.
own-scan:
	$(OWN_PYTHON) $(OWN_CHECKS)/scan_flush.py --work $(OWN_WORK)/scan \
	  --partition $(OWN_PARTITION_SIGNOFF)/layout/final.v --top $(OWN_TOP_SIGNOFF)/layout/final.v

# Func-mode proof behind the scan inputs' multicycle path, on the
# partition and on the cluster flat with its partitions.
own-isolation:
	$(OWN_PYTHON) $(OWN_CHECKS)/scan_isolation.py --work $(OWN_WORK)/isolation \
	  --partition $(OWN_PARTITION_NETLIST) --top $(OWN_TOP_NETLIST)

own-xcheck:
	$(OWN_PYTHON) $(OWN_CHECKS)/xcheck.py --work $(OWN_WORK)/xcheck

# APB transfers against rst_n and presetn asserted near each pclk edge, on
# the APB side synthesized to generic gates with a delay per instance.
own-reset-window:
	$(OWN_PYTHON) $(OWN_CHECKS)/reset_window.py --work $(OWN_WORK)/reset_window

own-flat-timing:
	$(OWN_PYTHON) $(OWN_CHECKS)/flat_timing.py --work $(OWN_WORK)/flat \
	  --top-dir $(OWN_TOP_SIGNOFF) --partition-dir $(OWN_PARTITION_SIGNOFF) --revision $(OWN_REVISION)

# Cells are counted as placed, before the tree and hold repair. The routed
# counts, with clock cells and hold buffers, are reported beside them.
own-counts:
	openroad -no_splash -exit -python $(OWN_CHECKS)/cell_counts.py \
	  --partition $(OWN_PARTITION_DB) --top $(OWN_TOP_DB) \
	  --partition-placed $(OWN_PARTITION_PLACED) --top-placed $(OWN_TOP_PLACED) --revision $(OWN_REVISION)

# Floorplan, pin and scan targets of both levels. The partition's
# utilization is defined at placement, before the tree and hold repair add
# cells, so its check reads the placed database; the top's reads the final.
own-floorplan:
	STAGE_DB=3_place.odb $(call orfs,gbdt_partition) run \
	  RUN_SCRIPT=$(CURDIR)/$(OWN_CHECKS)/check_floorplan.py RUN_LOG_NAME_STEM=3_check_floorplan
	STAGE_DB=6_final.odb $(call orfs,gbdt_cluster) run \
	  RUN_SCRIPT=$(CURDIR)/$(OWN_CHECKS)/check_floorplan.py RUN_LOG_NAME_STEM=6_check_floorplan

# Instances that each level's ECO round added, resized, moved or removed,
# against 3% of its base, and its macros in place.
own-eco-changes:
	@status=0; \
	for level in gbdt_partition gbdt_cluster; do \
	  openroad -no_splash -exit -python $(OWN_CHECKS)/eco_changes.py --level $$level \
	    --base build/$$level/results/6_final.odb --eco build/$${level}_eco/results/6_final.odb || status=1; \
	done; \
	exit $$status

# Every check runs even when an earlier one fails, so that one run gives
# all seven result lines.
signoff-own:
	@status=0; \
	for check in own-scan own-isolation own-xcheck own-reset-window own-flat-timing own-counts own-floorplan; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# The ECO revision's checks: scan flush on its netlists, flat timing at
# 0.909 ns, the SLVT share at most 28% and its changes against the base.
# The placed counts, the proof and the floorplan are the base's, since
# the RTL, floorplan and chains are frozen.
ECO_OWN = OWN_REVISION=eco OWN_WORK=build/checks_eco \
  OWN_PARTITION_SIGNOFF=build/signoff/gbdt_partition_eco OWN_TOP_SIGNOFF=build/signoff/gbdt_cluster_eco \
  OWN_PARTITION_DB=build/gbdt_partition_eco/results/6_final.odb OWN_TOP_DB=build/gbdt_cluster_eco/results/6_final.odb

signoff-own-eco:
	@status=0; \
	for check in own-scan own-flat-timing own-counts own-eco-changes; do \
	  $(MAKE) --no-print-directory $$check $(ECO_OWN) || status=1; \
	done; \
	exit $$status

# ============================================================================
# Bad cases
# ============================================================================

signoff-own-selftest:
	$(OWN_PYTHON) $(OWN_CHECKS)/own_selftest.py --work $(OWN_WORK)/selftest
