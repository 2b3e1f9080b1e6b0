# ============================================================================
# orfs.mk : ORFS calls and content-hashed stage stamps
# ============================================================================

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES := 4

# Threads of a stage that runs on more than NUM_CORES, as CORES_level_stage.
# Detailed routing takes most of each level's run, and of the repairs after
# it.
CORES_gbdt_partition_route := 8
CORES_gbdt_cluster_route   := 8
CORES_gbdt_partition_fix   := 8
CORES_gbdt_cluster_fix     := 8

# The platform sets DONT_USE_CELLS after the design's config, so the list is
# passed on the command line. DFFHQx4 has no scan twin.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# ============================================================================
# ORFS call for one level
# ============================================================================

# $(1) level, as named under flow/, $(2) threads if not NUM_CORES, $(3)
# folder under build/ if not the level's own
orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(CURDIR)/build/$(or $(3),$(1)) \
  RESULTS_DIR=$(CURDIR)/build/$(or $(3),$(1))/results \
  LOG_DIR=$(CURDIR)/build/$(or $(3),$(1))/logs \
  REPORTS_DIR=$(CURDIR)/build/$(or $(3),$(1))/reports \
  OBJECTS_DIR=$(CURDIR)/build/$(or $(3),$(1))/objects \
  NUM_CORES=$(or $(2),$(NUM_CORES)) \
  DONT_USE_CELLS='$(DONT_USE_CELLS)'

# ============================================================================
# Stage stamps
# ============================================================================

# A stage's key is the hash of its input files, of the whole ORFS settings
# of its level, of the key of the stage before it and of the settings passed
# on the command line, the stage's own thread count among them. The settings
# are hashed whole for every stage, since ORFS stages read settings from
# every part of the file: placement repairs at each corner in the corner
# list, and every stage estimates parasitics from the layer file. A key that
# hashed only the settings under its stage's title once kept a placement made
# before the corner list was set. Files that every stage reads are inputs of
# the first stage. The key file is rewritten only when that hash changes, so
# make redoes a stage when the content of its inputs changes and never
# because of a date alone. A key is also renewed when the stage's result has
# gone missing.
#
# $(1) level, $(2) stage, $(3) input files, $(4) stage before, $(5) result,
# $(6) settings that the stage's recipe passes on its command line, if any
define stage_key
build/$(1)/stamps/$(2).key: FORCE | $(if $(strip $(4)),build/$(1)/stamps/$(strip $(4)).done)
	@mkdir -p $$(@D)
	@{ sha256sum $(3) $(if $(strip $(4)),build/$(1)/stamps/$(strip $(4)).key); \
	   cat flow/common/asap7.mk flow/$(1)/config.mk; \
	   echo '$(DONT_USE_CELLS) $(NUM_CORES)'; \
	   $(if $(CORES_$(1)_$(2)),echo 'threads $(CORES_$(1)_$(2))';) \
	   $(if $(strip $(6)),echo 'settings $(strip $(6))';) } | sha256sum > $$@.new
	@if [ ! -e $(5) ] || ! cmp -s $$@.new $$@; then mv $$@.new $$@; else rm $$@.new; fi
endef

.PHONY: FORCE
FORCE:
