# Back-end stages

# These rules use the checksum records and level names of flow/physical.mk, which is included first.
.PHONY: views-a views-b eco-a eco-b slew-a slew-b cts grt route final cts-a cts-b grt-a grt-b route-a route-b final-a final-b
cts: cts-$(REVISION)
grt: grt-$(REVISION)
route: route-$(REVISION)
final: final-$(REVISION)

# Run one back-end stage and keep its log
# $(1) revision, $(2) script, $(3) log name
define run_backend_stage
	@mkdir -p $(BUILD_DIR)/$(level_$(1))/logs
	@echo "Revision $(1): $(2)"
	@$(call openroad_run,$(1)) flow/scripts/$(2).tcl > $(BUILD_DIR)/$(level_$(1))/logs/$(3).log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/$(level_$(1))/logs/$(3).log; exit 1; }
	@grep -E "^(Wrote|Tree|Clock|Balancing|Inserted|Swapped|After|Global route|Routed|Routing check|Renamed|ECO|Slew|Every|Trunk)" \
	  $(BUILD_DIR)/$(level_$(1))/logs/$(3).log || true
endef

# Back-end stages of one revision
# $(1) revision
define backend_stages
$(BUILD_DIR)/$(level_$(1))/4_cts.odb: $(call checksums,$(BUILD_DIR)/$(level_$(1))/3_place.odb \
  flow/constraints/func.sdc flow/revision_$(1).tcl flow/scripts/setup.tcl flow/scripts/timing.tcl flow/scripts/cts.tcl)
	$(call run_backend_stage,$(1),cts,4_cts)

$(BUILD_DIR)/$(level_$(1))/5_1_global_route.odb: $(call checksums,$(BUILD_DIR)/$(level_$(1))/4_cts.odb \
  flow/constraints/func.sdc flow/revision_$(1).tcl flow/scripts/setup.tcl flow/scripts/timing.tcl flow/scripts/grt.tcl)
	$(call run_backend_stage,$(1),grt,5_1_global_route)

$(BUILD_DIR)/$(level_$(1))/5_route.odb: $(call checksums,$(BUILD_DIR)/$(level_$(1))/5_1_global_route.odb \
  flow/constraints/func.sdc flow/revision_$(1).tcl flow/scripts/setup.tcl flow/scripts/timing.tcl flow/scripts/route.tcl \
  flow/scripts/route_check.tcl)
	$(call run_backend_stage,$(1),route,5_route)

$(BUILD_DIR)/$(level_$(1))/5_2_eco.odb: $(call checksums,$(BUILD_DIR)/$(level_$(1))/5_route.odb \
  flow/constraints/func.sdc flow/revision_$(1).tcl flow/scripts/setup.tcl flow/scripts/timing.tcl flow/scripts/eco.tcl \
  flow/scripts/split.tcl flow/scripts/net_names.tcl flow/scripts/route_check.tcl)
	$(call run_backend_stage,$(1),eco,5_2_eco)

$(BUILD_DIR)/$(level_$(1))/5_3_slew.odb: $(call checksums,$(BUILD_DIR)/$(level_$(1))/5_2_eco.odb \
  flow/constraints/func.sdc flow/revision_$(1).tcl flow/scripts/setup.tcl flow/scripts/timing.tcl \
  flow/scripts/eco_slew.tcl flow/scripts/split.tcl flow/scripts/undriven_hold.tcl flow/scripts/route_check.tcl)
	$(call run_backend_stage,$(1),eco_slew,5_3_slew)

$(BUILD_DIR)/$(level_$(1))/6_final.odb $(BUILD_DIR)/$(level_$(1))/6_final.def $(BUILD_DIR)/$(level_$(1))/6_final.gds &: \
  $(call checksums,$(BUILD_DIR)/$(level_$(1))/5_3_slew.odb flow/constraints/func.sdc flow/revision_$(1).tcl \
  flow/scripts/setup.tcl flow/scripts/timing.tcl flow/scripts/finish.tcl flow/scripts/undriven_hold.tcl)
	$(call run_backend_stage,$(1),finish,6_final)

cts-$(1): $(BUILD_DIR)/$(level_$(1))/4_cts.odb
grt-$(1): $(BUILD_DIR)/$(level_$(1))/5_1_global_route.odb
route-$(1): $(BUILD_DIR)/$(level_$(1))/5_route.odb
eco-$(1): $(BUILD_DIR)/$(level_$(1))/5_2_eco.odb
slew-$(1): $(BUILD_DIR)/$(level_$(1))/5_3_slew.odb
final-$(1): $(BUILD_DIR)/$(level_$(1))/6_final.gds
endef

$(eval $(call backend_stages,a))
$(eval $(call backend_stages,b))

# Hand-off views of one revision: LEF, netlist, SPEF, SDC, and Liberty at SS, TT and FF
# $(1) revision, $(2) corner. The slow session extracts the parasitics that the other two read, so it runs first.
define run_view_stage
	@mkdir -p $(BUILD_DIR)/$(level_$(1))/logs
	@echo "Revision $(1): views at $(2)"
	@CORNER=$(2) $(call openroad_run,$(1)) flow/scripts/views.tcl > $(BUILD_DIR)/$(level_$(1))/logs/7_views_$(2).log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/$(level_$(1))/logs/7_views_$(2).log; exit 1; }
	@grep -E "^Wrote" $(BUILD_DIR)/$(level_$(1))/logs/7_views_$(2).log || true
endef

define view_stages
$(BUILD_DIR)/$(level_$(1))/views/penticton_ecc_SS.lib: $(call checksums,$(BUILD_DIR)/$(level_$(1))/6_final.odb \
  flow/constraints/func.sdc flow/constraints/shift.sdc flow/scripts/setup.tcl flow/scripts/views.tcl)
	$(call run_view_stage,$(1),SS)

$(BUILD_DIR)/$(level_$(1))/views/penticton_ecc_TT.lib $(BUILD_DIR)/$(level_$(1))/views/penticton_ecc_FF.lib &: \
  $(BUILD_DIR)/$(level_$(1))/views/penticton_ecc_SS.lib
	$(call run_view_stage,$(1),TT)
	$(call run_view_stage,$(1),FF)

views-$(1): $(BUILD_DIR)/$(level_$(1))/views/penticton_ecc_SS.lib $(BUILD_DIR)/$(level_$(1))/views/penticton_ecc_TT.lib
endef

$(eval $(call view_stages,a))
$(eval $(call view_stages,b))
