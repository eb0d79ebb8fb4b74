# SPARE CELL CENSUS
# The spare clusters of a placed or routed database: their mix and place, their reach over the rows, their
# tie-offs and open outputs, the spares in use, and each flop's scan and clock connections
# (scripts/spare_census.tcl). A level without spare cells (SPARE_PITCH 0) is refused.
SPARE_CENSUS_DB ?= $(LAYOUT_DIR)/final.odb
SPARE_SELFTEST_DIR ?= $(LAYOUT_DIR)/spare_census_selftest
SPARE_SELFTEST_CLUSTER ?= 20
SPARE_SELFTEST_PIN ?= spare_5_nand2_1_2/B
SPARE_SELFTEST_USED_CLUSTER ?= 12

# The census derives its reach bound from the pitch and the core:
#   bound = max(p/2, east margin) + max(p/2, north margin) + site + row/2
# where a margin is the core's edge less the last grid line. On the derivative that is
# 114.66 + 87.50 + 0.48 + 1.89 = 204.53 um. Each hole is listed by one place in it (x,y in um). The
# derivative has one, on the core's east edge above u_bwd_field.u_bank1: its grid point over the macro
# found no row clear of the pin edge within half a pitch.
SPARE_EXPECTED_HOLES ?= 1968.24,527.31

# Spare instances that a metal revision uses (spare_<k>_<cell>_<i>); none at the derivative.
SPARE_USED ?=

# $(1) database, $(2) report without its extension, $(3) settings that override the level's; the log goes
# beside the report.
define SPARE_CENSUS_RUN
env DB=$(1) REPORT=$(2).txt EXPECTED_CELLS="$(call FLOW_SETTING,SPARE_CELLS)" PITCH=$(call FLOW_SETTING,SPARE_PITCH) \
  EXPECTED_HOLES="$(SPARE_EXPECTED_HOLES)" USED_SPARES="$(SPARE_USED)" $(3) \
  $(PNR_RUN) scripts/spare_census.tcl > $(2).log 2>&1
endef

.PHONY: spare-census spare-census-selftest
spare-census:
	@test "$(call FLOW_SETTING,SPARE_PITCH)" != 0 \
	  || { echo "spare-census: $(FLOW_CONFIG) places no spare cells (SPARE_PITCH 0)"; exit 1; }
	@mkdir -p $(LAYOUT_DIR)
	@env DB=$(SPARE_CENSUS_DB) REPORT=$(LAYOUT_DIR)/spare_census.txt EXPECTED_CELLS="$(call FLOW_SETTING,SPARE_CELLS)" \
	  PITCH=$(call FLOW_SETTING,SPARE_PITCH) EXPECTED_HOLES="$(SPARE_EXPECTED_HOLES)" USED_SPARES="$(SPARE_USED)" \
	  $(PNR_RUN) scripts/spare_census.tcl

# Broken copies of the database must be refused, each for its own reason: one without the cells of a
# cluster (which also opens a hole), one with a spare input taken off its tie net, and one with a spare
# NAND used with one input open. A copy with a cluster's inverter pair put ahead of its flop's scan
# input must pass with both listed as used, and fail with one of them left off the list. The intact
# database must pass, and fail with no hole expected or with an unused spare listed as used.
define SPARE_BREAK_SCRIPT
read_db $$::env(DB)
set block [ord::get_db_block]
if {$$::env(BREAK) eq "cluster"} {
  set doomed {}
  foreach inst [$$block getInsts] {
    if {[string match "spare_$$::env(CLUSTER)_*" [$$inst getName]]} { lappend doomed $$inst }
  }
  if {[llength $$doomed] == 0} { error "no cell of spare_$$::env(CLUSTER)" }
  foreach inst $$doomed {
    $$inst setDoNotTouch 0
    odb::dbInst_destroy $$inst
  }
  puts "Destroyed the [llength $$doomed] cells of spare_$$::env(CLUSTER)"
} elseif {$$::env(BREAK) eq "used"} {
  set prefix spare_$$::env(CLUSTER)
  set flop [$$block findInst $${prefix}_sdfrbpq_1_8]
  set first [$$block findInst $${prefix}_inv_1_0]
  set second [$$block findInst $${prefix}_inv_1_1]
  if {"NULL" in [list $$flop $$first $$second]} { error "$$prefix lacks its flop or an inverter" }
  set scan_input [$$flop findITerm SCD]
  set net [$$scan_input getNet]
  if {$$net eq "NULL"} { error "$${prefix}_sdfrbpq_1_8/SCD is not connected" }
  foreach inst [list $$first $$second] { $$inst setDoNotTouch 0 }
  set middle [odb::dbNet_create $$block $${prefix}_selftest_middle]
  set end [odb::dbNet_create $$block $${prefix}_selftest_end]
  [$$first findITerm A] disconnect
  [$$first findITerm A] connect $$net
  [$$first findITerm Y] connect $$middle
  [$$second findITerm A] disconnect
  [$$second findITerm A] connect $$middle
  [$$second findITerm Y] connect $$end
  $$scan_input disconnect
  $$scan_input connect $$end
  foreach inst [list $$first $$second] { $$inst setDoNotTouch 1 }
  puts "Inserted [$$first getName] and [$$second getName] ahead of [$$flop getName]/SCD on [$$net getName]"
  if {$$::env(LOOSE) ne ""} {
    set loose [$$block findInst $${prefix}_$$::env(LOOSE)]
    if {$$loose eq "NULL"} { error "no $${prefix}_$$::env(LOOSE)" }
    $$loose setDoNotTouch 0
    [$$loose findITerm A] disconnect
    [$$loose findITerm A] connect $$middle
    [$$loose findITerm B] disconnect
    $$loose setDoNotTouch 1
    puts "Inserted [$$loose getName] with its input A on [$$middle getName] and B open"
  }
} else {
  lassign [split $$::env(PIN) /] name pin
  set inst [$$block findInst $$name]
  set iterm [expr {$$inst eq "NULL" ? "NULL" : [$$inst findITerm $$pin]}]
  if {$$iterm eq "NULL" || [$$iterm getNet] eq "NULL"} { error "$$::env(PIN) is not a connected pin" }
  puts "Disconnected $$::env(PIN) from [[$$iterm getNet] getName]"
  set kept [$$inst isDoNotTouch]
  $$inst setDoNotTouch 0
  $$iterm disconnect
  $$inst setDoNotTouch $$kept
}
write_db $$::env(OUT)
endef

# $(1) copy, $(2) settings of the break script
define SPARE_SELFTEST_BREAK
env DB=$(SPARE_CENSUS_DB) OUT=$(SPARE_SELFTEST_DIR)/$(1).odb $(2) \
  $(PNR_RUN) $(SPARE_SELFTEST_DIR)/break.tcl > $(SPARE_SELFTEST_DIR)/$(1)_break.log 2>&1 \
  || { tail -5 $(SPARE_SELFTEST_DIR)/$(1)_break.log; exit 1; }; \
grep '^Destroyed\|^Disconnected\|^Inserted' $(SPARE_SELFTEST_DIR)/$(1)_break.log
endef

# $(1) database, $(2) case, $(3) settings of the census, $(4) the pattern that every FAIL line must match
define SPARE_SELFTEST_REFUSED
if $(call SPARE_CENSUS_RUN,$(1),$(SPARE_SELFTEST_DIR)/$(2),$(3)); then \
  echo "spare-census-selftest: $(2) passed"; exit 1; fi; \
if ! grep -q '$(4)' $(SPARE_SELFTEST_DIR)/$(2).log || grep '^FAIL' $(SPARE_SELFTEST_DIR)/$(2).log | grep -qv '$(4)'; then \
  grep '^FAIL' $(SPARE_SELFTEST_DIR)/$(2).log | head -5; echo "spare-census-selftest: $(2) failed for another reason"; exit 1; fi; \
grep '$(4)' $(SPARE_SELFTEST_DIR)/$(2).log | head -1
endef

# $(1) database, $(2) case, $(3) settings of the census
define SPARE_SELFTEST_PASSED
if $(call SPARE_CENSUS_RUN,$(1),$(SPARE_SELFTEST_DIR)/$(2),$(3)); then tail -1 $(SPARE_SELFTEST_DIR)/$(2).log; \
  else grep '^FAIL' $(SPARE_SELFTEST_DIR)/$(2).log | head -5; echo "spare-census-selftest: $(2) failed"; exit 1; fi
endef

SPARE_SELFTEST_PAIR = spare_$(SPARE_SELFTEST_USED_CLUSTER)_inv_1_0 spare_$(SPARE_SELFTEST_USED_CLUSTER)_inv_1_1
SPARE_SELFTEST_PARTLY = spare_$(SPARE_SELFTEST_USED_CLUSTER)_nand2_1_2

spare-census-selftest: export SPARE_BREAK_SCRIPT_TEXT = $(SPARE_BREAK_SCRIPT)
spare-census-selftest:
	@mkdir -p $(SPARE_SELFTEST_DIR)
	@printf '%s\n' "$$SPARE_BREAK_SCRIPT_TEXT" > $(SPARE_SELFTEST_DIR)/break.tcl
	@$(call SPARE_SELFTEST_BREAK,no_cluster,BREAK=cluster CLUSTER=$(SPARE_SELFTEST_CLUSTER))
	@$(call SPARE_SELFTEST_BREAK,floating,BREAK=tie PIN=$(SPARE_SELFTEST_PIN))
	@$(call SPARE_SELFTEST_BREAK,used,BREAK=used CLUSTER=$(SPARE_SELFTEST_USED_CLUSTER) LOOSE=)
	@$(call SPARE_SELFTEST_BREAK,partly_used,BREAK=used CLUSTER=$(SPARE_SELFTEST_USED_CLUSTER) LOOSE=nand2_1_2)
	@$(call SPARE_SELFTEST_PASSED,$(SPARE_CENSUS_DB),intact)
	@$(call SPARE_SELFTEST_REFUSED,$(SPARE_CENSUS_DB),no_hole_expected,EXPECTED_HOLES=,^FAIL hole from .*not in the expected list)
	@$(call SPARE_CENSUS_RUN,$(SPARE_SELFTEST_DIR)/no_cluster.odb,$(SPARE_SELFTEST_DIR)/no_cluster) \
	  && { echo "spare-census-selftest: the database without spare_$(SPARE_SELFTEST_CLUSTER) passed"; exit 1; } || true
	@grep '^FAIL cluster spare_$(SPARE_SELFTEST_CLUSTER): missing' $(SPARE_SELFTEST_DIR)/no_cluster.log \
	  && grep '^FAIL hole from .*not in the expected list' $(SPARE_SELFTEST_DIR)/no_cluster.log \
	  || { tail -5 $(SPARE_SELFTEST_DIR)/no_cluster.log; \
	  echo "spare-census-selftest: the missing cluster was not refused as missing and as a hole"; exit 1; }
	@$(call SPARE_SELFTEST_REFUSED,$(SPARE_SELFTEST_DIR)/floating.odb,floating,,^FAIL tie $(SPARE_SELFTEST_PIN): floating)
	@$(call SPARE_SELFTEST_PASSED,$(SPARE_SELFTEST_DIR)/used.odb,used,USED_SPARES="$(SPARE_USED) $(SPARE_SELFTEST_PAIR)")
	@grep '^used spares in spare_$(SPARE_SELFTEST_USED_CLUSTER): inv_1_0, inv_1_1$$' $(SPARE_SELFTEST_DIR)/used.log \
	  || { echo "spare-census-selftest: the used pair was not counted"; exit 1; }
	@$(call SPARE_SELFTEST_REFUSED,$(SPARE_SELFTEST_DIR)/used.odb,used_unlisted,USED_SPARES="$(SPARE_USED) $(firstword $(SPARE_SELFTEST_PAIR))",^FAIL used spare $(lastword $(SPARE_SELFTEST_PAIR)) .*not in the used list)
	@$(call SPARE_SELFTEST_REFUSED,$(SPARE_CENSUS_DB),listed_unused,USED_SPARES="$(SPARE_USED) $(firstword $(SPARE_SELFTEST_PAIR))",^FAIL used spare $(firstword $(SPARE_SELFTEST_PAIR)) .*in the used list. but its inputs are tied)
	@$(call SPARE_SELFTEST_REFUSED,$(SPARE_SELFTEST_DIR)/partly_used.odb,partly_used,USED_SPARES="$(SPARE_USED) $(SPARE_SELFTEST_PAIR) $(SPARE_SELFTEST_PARTLY)",^FAIL used spare $(SPARE_SELFTEST_PARTLY) (sg13g2_nand2_1): partly used. input B floating)
	@echo "spare-census-selftest: the intact database and the used pair passed; the unexpected hole, the missing cluster, the floating input, the unlisted and the unused spare on the list and the partly used spare were refused"
