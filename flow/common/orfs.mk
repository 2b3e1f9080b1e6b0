# ============================================================================
# orfs.mk : ORFS calls and content-hashed stage stamps
# ============================================================================

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES := 4

# Threads of a stage that runs on more than NUM_CORES, as CORES_level_stage.
# Detailed routing of the top takes most of its run.
CORES_gbdt_cluster_route := 8

# The platform sets DONT_USE_CELLS after the design's config, so the list is
# passed on the command line. DFFHQx4 has no scan twin.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# ============================================================================
# ORFS call for one level
# ============================================================================

# $(1) level, as named under flow/ and build/, $(2) threads if not NUM_CORES
orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(CURDIR)/build/$(1) \
  RESULTS_DIR=$(CURDIR)/build/$(1)/results \
  LOG_DIR=$(CURDIR)/build/$(1)/logs \
  REPORTS_DIR=$(CURDIR)/build/$(1)/reports \
  OBJECTS_DIR=$(CURDIR)/build/$(1)/objects \
  NUM_CORES=$(or $(2),$(NUM_CORES)) \
  DONT_USE_CELLS='$(DONT_USE_CELLS)'

# ============================================================================
# Settings by stage
# ============================================================================

# The lines of each ORFS settings file before its first ruled title, and
# those under the titles whose first word is named. $(1) files, $(2) words
settings = awk -v titles=' $(2) ' \
  'FNR == 1 { started = 0 } \
   previous ~ /^\# =+$$$$/ && /^\# [A-Z][a-z]+( [a-z]+)*$$$$/ { keep = index(titles, " " $$$$2 " ") > 0; started = 1 } \
   !started || keep { print } { previous = $$$$0 }' $(1)

# ============================================================================
# Stage stamps
# ============================================================================

# A stage's key is the hash of its input files, of the sections of the ORFS
# settings that the stage reads, of the key of the stage before it and of the
# settings passed on the command line, the stage's own thread count among
# them. The key file is rewritten only when that hash changes, so make
# redoes a stage when the content of its inputs changes and never because of
# a date alone. A key is also renewed when the
# stage's result has gone missing.
#
# $(1) level, $(2) stage, $(3) input files, $(4) settings sections,
# $(5) stage before, $(6) result
define stage_key
build/$(1)/stamps/$(2).key: FORCE | $(if $(5),build/$(1)/stamps/$(5).done)
	@mkdir -p $$(@D)
	@{ sha256sum $(3) $(if $(5),build/$(1)/stamps/$(5).key); \
	   $(call settings,flow/common/asap7.mk flow/$(1)/config.mk,$(4)); \
	   echo '$(DONT_USE_CELLS) $(NUM_CORES)'; \
	   $(if $(CORES_$(1)_$(2)),echo 'threads $(CORES_$(1)_$(2))';) } | sha256sum > $$@.new
	@if [ ! -e $(6) ] || ! cmp -s $$@.new $$@; then mv $$@.new $$@; else rm $$@.new; fi
endef

.PHONY: FORCE
FORCE:
