# Physical stages

# Settings
# Give NUM_CORES=4 when both revisions run side by side.
NUM_CORES ?= 8
REVISION ?= a
BUILD_DIR ?= build
level_a := penticton_ecc
level_b := penticton_ecc_revb
openroad_run = QT_QPA_PLATFORM=offscreen BUILD_DIR=$(BUILD_DIR) REVISION=$(1) \
  openroad -no_init -no_splash -threads $(NUM_CORES) -exit

.PHONY: floorplan place floorplan-a floorplan-b place-a place-b FORCE
floorplan: floorplan-$(REVISION)
place: place-$(REVISION)

# Record the checksum of each stage input
# The record changes only with the content, so a stage reruns only when an input's content changed.
checksums = $(addprefix $(BUILD_DIR)/checksums/,$(addsuffix .md5,$(1)))

# Each make writes its own temporary record, so that two makes of different revisions can run side by side.
$(BUILD_DIR)/checksums/%.md5: % FORCE
	@mkdir -p $(@D)
	@md5sum $< > $@.$$$$.new; cmp -s $@.$$$$.new $@ && rm $@.$$$$.new || mv $@.$$$$.new $@

.PRECIOUS: $(BUILD_DIR)/checksums/%.md5

# Run one stage and keep its log
# $(1) revision, $(2) script, $(3) log name
define run_stage
	@mkdir -p $(BUILD_DIR)/$(level_$(1))/logs
	@echo "Revision $(1): $(2)"
	@$(call openroad_run,$(1)) flow/scripts/$(2).tcl > $(BUILD_DIR)/$(level_$(1))/logs/$(3).log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/$(level_$(1))/logs/$(3).log; exit 1; }
	@grep -E "^(Wrote|Placed|Starting|Die|Every|Scan|  chain|V[DS][DS]:|Renamed|Fed)" $(BUILD_DIR)/$(level_$(1))/logs/$(3).log || true
endef

# Stages of one revision
# $(1) revision
define physical_stages
$(BUILD_DIR)/$(level_$(1))/2_1_floorplan.odb: $(call checksums,$(BUILD_DIR)/synth/1_synth.v flow/revision_$(1).tcl \
  flow/scripts/setup.tcl flow/scripts/floorplan.tcl flow/scripts/scan_swap.tcl)
	$(call run_stage,$(1),floorplan,2_1_floorplan)

$(BUILD_DIR)/$(level_$(1))/2_2_macros.odb: $(call checksums,$(BUILD_DIR)/$(level_$(1))/2_1_floorplan.odb \
  flow/revision_$(1).tcl flow/scripts/setup.tcl flow/scripts/macros.tcl)
	$(call run_stage,$(1),macros,2_2_macros)

$(BUILD_DIR)/$(level_$(1))/2_4_pdn.odb: $(call checksums,$(BUILD_DIR)/$(level_$(1))/2_3_pins.odb \
  flow/revision_$(1).tcl flow/scripts/setup.tcl flow/scripts/pdn.tcl flow/scripts/pdn_feed.tcl)
	$(call run_stage,$(1),pdn,2_4_pdn)

$(BUILD_DIR)/$(level_$(1))/2_5_taps.odb: $(call checksums,$(BUILD_DIR)/$(level_$(1))/2_4_pdn.odb \
  flow/revision_$(1).tcl flow/scripts/setup.tcl flow/scripts/taps.tcl)
	$(call run_stage,$(1),taps,2_5_taps)

$(BUILD_DIR)/$(level_$(1))/3_place.odb: $(call checksums,$(BUILD_DIR)/$(level_$(1))/2_5_taps.odb \
  flow/constraints/func.sdc flow/revision_$(1).tcl flow/scripts/setup.tcl flow/scripts/place.tcl \
  flow/scripts/scan_stitch.tcl flow/scripts/net_names.tcl)
	$(call run_stage,$(1),place,3_place)

signoff/power_sources_$(1).toml: $(call checksums,$(BUILD_DIR)/$(level_$(1))/2_5_taps.odb \
  flow/revision_$(1).tcl flow/scripts/setup.tcl flow/scripts/power_sources.tcl)
	$(call run_stage,$(1),power_sources,2_6_power_sources)

floorplan-$(1): $(BUILD_DIR)/$(level_$(1))/2_5_taps.odb signoff/power_sources_$(1).toml

place-$(1): $(BUILD_DIR)/$(level_$(1))/3_place.odb signoff/power_sources_$(1).toml
endef

$(eval $(call physical_stages,a))
$(eval $(call physical_stages,b))

# Place revision A's pins and record the kept ones
$(BUILD_DIR)/$(level_a)/2_3_pins.odb $(BUILD_DIR)/$(level_a)/2_3_kept_pins.tcl &: \
  $(call checksums,$(BUILD_DIR)/$(level_a)/2_2_macros.odb flow/revision_a.tcl flow/scripts/setup.tcl flow/scripts/pins.tcl)
	$(call run_stage,a,pins,2_3_pins)

# Place revision B's pins from revision A's record
$(BUILD_DIR)/$(level_b)/2_3_pins.odb: $(call checksums,$(BUILD_DIR)/$(level_b)/2_2_macros.odb \
  $(BUILD_DIR)/$(level_a)/2_3_kept_pins.tcl flow/revision_b.tcl flow/scripts/setup.tcl flow/scripts/pins.tcl)
	$(call run_stage,b,pins,2_3_pins)
