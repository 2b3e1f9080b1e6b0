# ============================================================================
# views_check.mk : Liberty views timed against their routed databases
# ============================================================================

.PHONY: views-check views-check-selftest

VIEWS_CHECK       = build/views_check
VIEWS_CHECK_BOUND = 3

# Each session runs one corner on one thread, and make runs four of them
# side by side.
VIEWS_CHECK_JOBS = 4

VIEWS_CHECK_SUFFIX_slow    = ss
VIEWS_CHECK_SUFFIX_typical = tt
VIEWS_CHECK_SUFFIX_fast    = ff

VIEWS_CHECK_LIBS_slow    = SLOW_LIB_FILES
VIEWS_CHECK_LIBS_typical = TYPICAL_LIB_FILES
VIEWS_CHECK_LIBS_fast    = FAST_LIB_FILES

# ============================================================================
# One view
# ============================================================================

# The Liberty list of a corner is the one that the flow reads, printed by
# ORFS. The cluster's holds the partition view of the same revision and
# corner, and its typical corner is set as in top-views.
#
# $(1) level, $(2) revision folder under build/, $(3) corner, $(4) partition
# views of the revision (cluster only)
define views_check_view
$(VIEWS_CHECK)/$(2)_$(VIEWS_CHECK_SUFFIX_$(3)).libs: flow/common/asap7.mk flow/$(1)/config.mk \
  $(if $(4),$(4)/gbdt_partition_$(VIEWS_CHECK_SUFFIX_$(3)).lib)
	@mkdir -p $$(@D)
	$$(call orfs,$(1)) print-$(VIEWS_CHECK_LIBS_$(3)) \
	  $(if $(4),PARTITION_VIEWS=$(abspath $(4)) TYPICAL_LIB_FILES='$$(TOP_TYPICAL_LIBS)') \
	  | sed -n 's/^$(VIEWS_CHECK_LIBS_$(3)): //p' > $$@.new
	test -s $$@.new && mv $$@.new $$@

$(VIEWS_CHECK)/$(2)_$(VIEWS_CHECK_SUFFIX_$(3)).database: $(VIEWS_CHECK)/$(2)_$(VIEWS_CHECK_SUFFIX_$(3)).libs \
  build/$(2)/results/6_final.odb build/$(2)/results/6_final.spef \
  constraints/$(1)_validate.sdc flow/common/validate_views.tcl
	VALIDATE_SIDE=database DESIGN_NAME=$(1) VALIDATE_CORNER=$(VIEWS_CHECK_SUFFIX_$(3)) \
	  VALIDATE_LIBS="$$$$(cat $$<)" VALIDATE_SDC=constraints/$(1)_validate.sdc \
	  VALIDATE_ODB=build/$(2)/results/6_final.odb VALIDATE_SPEF=build/$(2)/results/6_final.spef \
	  VALIDATE_TABLE=$$@ openroad -no_splash -exit -threads 1 flow/common/validate_views.tcl \
	  > $$@.log 2>&1 || { tail -5 $$@.log; exit 1; }
	test -s $$@

$(VIEWS_CHECK)/$(2)_$(VIEWS_CHECK_SUFFIX_$(3)).view: $(VIEWS_CHECK)/$(2)_$(VIEWS_CHECK_SUFFIX_$(3)).libs \
  build/$(2)/views/$(1)_$(VIEWS_CHECK_SUFFIX_$(3)).lib \
  constraints/$(1)_validate.sdc flow/common/validate_views.tcl
	VALIDATE_SIDE=view DESIGN_NAME=$(1) VALIDATE_CORNER=$(VIEWS_CHECK_SUFFIX_$(3)) \
	  VALIDATE_LIBS="$$$$(cat $$<)" VALIDATE_SDC=constraints/$(1)_validate.sdc \
	  VALIDATE_VIEW=build/$(2)/views/$(1)_$(VIEWS_CHECK_SUFFIX_$(3)).lib \
	  VALIDATE_TABLE=$$@ sta -no_splash -exit -threads 1 flow/common/validate_views.tcl \
	  > $$@.log 2>&1 || { tail -5 $$@.log; exit 1; }
	test -s $$@

$(VIEWS_CHECK)/$(2)_$(VIEWS_CHECK_SUFFIX_$(3)).result: $(VIEWS_CHECK)/$(2)_$(VIEWS_CHECK_SUFFIX_$(3)).database \
  $(VIEWS_CHECK)/$(2)_$(VIEWS_CHECK_SUFFIX_$(3)).view flow/common/compare_views.py
	python3 flow/common/compare_views.py $$(word 1,$$^) $$(word 2,$$^) --bound $(VIEWS_CHECK_BOUND) \
	  --label $(2)_$(VIEWS_CHECK_SUFFIX_$(3)) > $$@.txt; status=$$$$?; \
	  test $$$$status -eq 0 && cp $$@.txt $$@

VIEWS_CHECK_RESULTS += $(VIEWS_CHECK)/$(2)_$(VIEWS_CHECK_SUFFIX_$(3)).result
endef

VIEWS_CHECK_CORNERS = slow typical fast

$(foreach corner,$(VIEWS_CHECK_CORNERS), \
  $(eval $(call views_check_view,gbdt_partition,gbdt_partition,$(corner),)))
$(foreach corner,$(VIEWS_CHECK_CORNERS), \
  $(eval $(call views_check_view,gbdt_cluster,gbdt_cluster,$(corner),build/gbdt_partition/views)))
$(foreach corner,$(VIEWS_CHECK_CORNERS), \
  $(eval $(call views_check_view,gbdt_partition,gbdt_partition_eco,$(corner),)))
$(foreach corner,$(VIEWS_CHECK_CORNERS), \
  $(eval $(call views_check_view,gbdt_cluster,gbdt_cluster_eco,$(corner),build/gbdt_partition_eco/views)))

# ============================================================================
# All views
# ============================================================================

# Every comparison runs even when another fails, and the table below lists
# each view's largest differences. A view whose check did not finish shows
# as having no result.
views-check:
	@mkdir -p $(VIEWS_CHECK)
	@for result in $(VIEWS_CHECK_RESULTS); do \
	  [ -e $$result ] || rm -f $$result.txt; \
	done
	@$(MAKE) --no-print-directory -k -j$(VIEWS_CHECK_JOBS) $(VIEWS_CHECK_RESULTS); status=$$?; \
	  echo "view                         ports  largest difference, view less database (ps)"; \
	  for result in $(VIEWS_CHECK_RESULTS); do \
	    if [ -e $$result.txt ]; then cat $$result.txt; \
	    else printf '%-28s no result\n' $$(basename $$result .result); status=1; fi; \
	  done; \
	  exit $$status

# ============================================================================
# Fault self-test
# ============================================================================

# One output's delay arcs in a copy of the partition's SS view are made
# 20 ps later. The check must fail on that port's slack, and the self-test
# passes only then.
VIEWS_SELFTEST = $(VIEWS_CHECK)/selftest

views-check-selftest: $(VIEWS_CHECK)/gbdt_partition_ss.database $(VIEWS_CHECK)/gbdt_partition_ss.libs
	rm -rf $(VIEWS_SELFTEST) && mkdir -p $(VIEWS_SELFTEST)
	python3 flow/common/view_arcs.py --shift 20 build/gbdt_partition/views/gbdt_partition_ss.lib \
	  $(VIEWS_SELFTEST)/gbdt_partition_ss.lib > $(VIEWS_SELFTEST)/shifted_pin
	VALIDATE_SIDE=view DESIGN_NAME=gbdt_partition VALIDATE_CORNER=ss \
	  VALIDATE_LIBS="$$(cat $(VIEWS_CHECK)/gbdt_partition_ss.libs)" \
	  VALIDATE_SDC=constraints/gbdt_partition_validate.sdc \
	  VALIDATE_VIEW=$(VIEWS_SELFTEST)/gbdt_partition_ss.lib VALIDATE_TABLE=$(VIEWS_SELFTEST)/shifted.view \
	  sta -no_splash -exit -threads 1 flow/common/validate_views.tcl > $(VIEWS_SELFTEST)/shifted.log 2>&1
	pin=$$(cat $(VIEWS_SELFTEST)/shifted_pin); \
	if python3 flow/common/compare_views.py $(VIEWS_CHECK)/gbdt_partition_ss.database \
	    $(VIEWS_SELFTEST)/shifted.view --bound $(VIEWS_CHECK_BOUND) --label shifted \
	    > $(VIEWS_SELFTEST)/compare.txt; then \
	  cat $(VIEWS_SELFTEST)/compare.txt; echo "views-check-selftest: FAIL, a view with $$pin 20 ps late passed"; exit 1; \
	fi; \
	cat $(VIEWS_SELFTEST)/compare.txt; \
	if grep -q -F "port $$pin setup slack" $(VIEWS_SELFTEST)/compare.txt; then \
	  echo "views-check-selftest: PASS, the check refused $$pin 20 ps late"; \
	else \
	  echo "views-check-selftest: FAIL, the check failed but not on $$pin"; exit 1; \
	fi
