# Physical flow targets

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))
BUILD_DIR := $(PROJECT_DIR)/build
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8

# The platform sets its own DONT_USE_CELLS, so this list goes on the command line.
# DFFHQx4 has no scan twin, and barring it maps every flop to DFFHQNx1.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Sources of each level
RTL_SOURCES := $(filter-out %_tb.v,$(wildcard $(PROJECT_DIR)/rtl/*.v))
LANE_SOURCES ?= $(RTL_SOURCES)
SURFACE_SOURCES ?= $(RTL_SOURCES)
TOP_SOURCES ?= $(RTL_SOURCES)

# Run the stock flow for one level: $(call orfs,LEVEL,SOURCES,TARGETS)
define orfs
	$(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	  DESIGN_CONFIG=$(FLOW_DIR)/$(1)/config.mk \
	  FLOW_DIR=$(FLOW_DIR) PROJECT_DIR=$(PROJECT_DIR) \
	  WORK_HOME=$(BUILD_DIR)/$(1) \
	  VERILOG_FILES="$(2)" \
	  DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	  NUM_CORES=$(NUM_CORES) \
	  $(3)
endef

# Report, check and keep the placed database of a level
define placed
	rm -f $(BUILD_DIR)/$(1)/placed.*
	$(call orfs,$(1),$(2),run RUN_SCRIPT=$(FLOW_DIR)/scripts/report_placed.tcl RUN_LOG_NAME_STEM=3_9_placed_report)
	test -f $(BUILD_DIR)/$(1)/placed.odb
	cd $(BUILD_DIR)/$(1) && LAYOUT_ODB=placed.odb LAYOUT_PNG=placed.png LAYOUT_WIDTH=$(if $(filter lobelia_mcs,$(1)),2000,1000) QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -gui $(FLOW_DIR)/scripts/layout_image.tcl > placed_image.log 2>&1
endef

# Draw the final layout of a level
define final_image
	cd $(BUILD_DIR)/$(1) && LAYOUT_ODB=results/asap7/$(1)/base/6_final.odb LAYOUT_PNG=final.png LAYOUT_WIDTH=$(if $(filter lobelia_mcs,$(1)),2000,1000) QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -gui $(FLOW_DIR)/scripts/layout_image.tcl > final_image.log 2>&1
endef

# Swap cells of the routed level's failing setup paths to SLVT, where the level asks for it, and
# write its final database, netlist and GDS again
define vt_swap_eco
	$(call orfs,$(1),$(2),run RUN_SCRIPT=$(FLOW_DIR)/scripts/vt_swap_eco.tcl RUN_LOG_NAME_STEM=6_9_vt_swap_eco CORNERS=slow)
	if [ -f $(BUILD_DIR)/$(1)/results/asap7/$(1)/base/vt_swap_eco.txt ]; then \
	  $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_DIR)/$(1)/config.mk \
	    FLOW_DIR=$(FLOW_DIR) PROJECT_DIR=$(PROJECT_DIR) WORK_HOME=$(BUILD_DIR)/$(1) VERILOG_FILES="$(2)" \
	    DONT_USE_CELLS="$(FLOW_DONT_USE)" NUM_CORES=$(NUM_CORES) do-6_report do-gds; \
	fi
endef

# Repair the routed level on its extraction and route the changed nets again (route_eco.tcl)
# The moves pass moves the clock loads that the level lists and routes them, the repair pass
# repairs that route, the closing pass takes hold buffers off failing setup paths and sizes up
# the drivers of slow data nets, the slew pass sizes and splits what the closing pass's route
# left over the slew limit, the hold pass repairs hold on the slew pass's route, and the ports
# pass lays the buffer chains of failing output ports along the channels, each where the level
# asks for it. Each pass keeps its output, so that a run
# can resume at any of them. The stage keeps its input as
# 5_2_route_pre_eco.odb and runs again when the content of its input or of its scripts, clock moves,
# settings, constraints, clock gate views or the partitions' views changes. Settings given on the command line are not
# counted. The stamp holds the output's checksum, then the inputs'. A route ECO without a stamp, which
# flows before the stamp wrote, is known by its input being newer than the global route. The views
# are left to the shell's glob, since they do not exist yet when make reads this file. The stamp
# goes before the saved route is copied back and comes last, so that a stopped run leaves either no
# stamp, and the saved route is taken as the input, or a whole one. ECO_RESUME names a pass to
# start from on the earlier passes' saved outputs, when only that pass and those after it changed.
ROUTE_ECO_INPUTS = $(sort $(wildcard $(FLOW_DIR)/scripts/route_eco*.tcl $(FLOW_DIR)/scripts/shift_hold.tcl \
  $(FLOW_DIR)/scripts/pre_global_route.tcl $(FLOW_DIR)/$(1)/*.tcl $(FLOW_DIR)/$(1)/config.mk \
  $(FLOW_DIR)/common.mk $(FLOW_DIR)/flow.mk $(FLOW_DIR)/sdc/$(1)*.sdc)) \
  $(BUILD_DIR)/liberty/*.lib \
  $(if $(filter lobelia_mcs,$(1)),$(foreach level,mcs_lane mcs_surface,$(BUILD_DIR)/$(level)/results/asap7/$(level)/base/views/*))
define route_eco
	results=$(BUILD_DIR)/$(1)/results/asap7/$(1)/base; stamp=$$results/route_eco.stamp; \
	route=$$results/5_2_route.odb; saved=$$results/5_2_route_pre_eco.odb; \
	checksum() { sha256sum "$$@" | cut -d' ' -f1 | sha256sum | cut -d' ' -f1; }; \
	if [ -f $$stamp ] && [ -f $$saved ] && [ "$$(checksum $$route)" = "$$(sed -n 1p $$stamp)" ]; then \
	  repaired=1; \
	elif [ ! -f $$stamp ] && [ -f $$saved ] && [ $$saved -nt $$results/5_1_grt.odb ]; then \
	  repaired=1; \
	else \
	  repaired=0; \
	fi; \
	if [ $$repaired = 1 ]; then input=$$saved; else input=$$route; fi; \
	inputs=$$(checksum $$input $(call ROUTE_ECO_INPUTS,$(1))); \
	if [ $$repaired = 1 ] && [ -f $$stamp ] && [ "$$inputs" = "$$(sed -n 2p $$stamp)" ]; then \
	  echo "Route ECO: $(1) already repaired from these inputs"; \
	else \
	  rm -f $$stamp; \
	  if [ $$repaired = 1 ]; then \
	    echo "Route ECO: $(1) inputs changed, repairing again from 5_2_route_pre_eco.odb"; \
	    cp $$saved $$route; \
	  fi; \
	  resumed=$(if $(ECO_RESUME),0,1); \
	  for pass in moves repair closing slew hold ports; do \
	    if [ $$resumed = 0 ] && [ $$pass != "$(ECO_RESUME)" ]; then \
	      echo "Route ECO: resuming at the $(ECO_RESUME) pass, the $$pass pass's output is taken as it is"; \
	      continue; \
	    fi; \
	    resumed=1; \
	    case $$pass in \
	      moves) passes="ECO_INPUT=5_2_route.odb ECO_OUTPUT=5_2_route_moved.odb";; \
	      repair) passes="ECO_INPUT=5_2_route_moved.odb ECO_OUTPUT=5_2_route_repaired.odb ECO_CHECK_BEFORE=0";; \
	      closing) passes="ECO_INPUT=5_2_route_repaired.odb ECO_OUTPUT=5_2_route_closed.odb ECO_CHECK_BEFORE=0";; \
	      slew) passes="ECO_INPUT=5_2_route_closed.odb ECO_OUTPUT=5_2_route_settled.odb ECO_CHECK_BEFORE=0";; \
	      hold) passes="ECO_INPUT=5_2_route_settled.odb ECO_OUTPUT=5_2_route_held.odb ECO_CHECK_BEFORE=0";; \
	      ports) passes="ECO_INPUT=5_2_route_held.odb ECO_OUTPUT=5_2_route_ported.odb ECO_CHECK_BEFORE=0";; \
	    esac; \
	    $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_DIR)/$(1)/config.mk \
	      FLOW_DIR=$(FLOW_DIR) PROJECT_DIR=$(PROJECT_DIR) WORK_HOME=$(BUILD_DIR)/$(1) VERILOG_FILES="$(2)" \
	      DONT_USE_CELLS="$(FLOW_DONT_USE)" NUM_CORES=$(3) ECO_PASS=$$pass $$passes \
	      run RUN_SCRIPT=$(FLOW_DIR)/scripts/route_eco.tcl RUN_LOG_NAME_STEM=5_4_route_eco_$$pass || exit 1; \
	  done; \
	  if [ $$resumed = 0 ]; then echo "Route ECO: ECO_RESUME names no pass: $(ECO_RESUME)"; exit 1; fi; \
	  mv $$route $$saved; \
	  cp $$results/5_2_route_ported.odb $$route; \
	  { checksum $$route; checksum $$saved $(call ROUTE_ECO_INPUTS,$(1)); } > $$stamp.new; \
	  mv $$stamp.new $$stamp; \
	fi
endef

# Write a partition's views, one corner a session
# The views are written aside and copied over only where their content changed, since the top's
# stages are rebuilt when a view is newer than they are.
define views
	rm -rf $(BUILD_DIR)/$(1)/results/asap7/$(1)/base/views_written
	$(call orfs,$(1),$(2),run RUN_SCRIPT=$(FLOW_DIR)/scripts/write_views.tcl RUN_LOG_NAME_STEM=7_views_slow CORNERS=slow WRITE_VIEWS=1 VIEWS_DIR=$(BUILD_DIR)/$(1)/results/asap7/$(1)/base/views_written)
	$(call orfs,$(1),$(2),run RUN_SCRIPT=$(FLOW_DIR)/scripts/write_views.tcl RUN_LOG_NAME_STEM=7_views_fast CORNERS=fast WRITE_VIEWS=1 VIEWS_DIR=$(BUILD_DIR)/$(1)/results/asap7/$(1)/base/views_written)
	$(call orfs,$(1),$(2),run RUN_SCRIPT=$(FLOW_DIR)/scripts/write_views.tcl RUN_LOG_NAME_STEM=7_views_typ CORNERS=typ WRITE_VIEWS=1 VIEWS_DIR=$(BUILD_DIR)/$(1)/results/asap7/$(1)/base/views_written)
	cd $(BUILD_DIR)/$(1)/results/asap7/$(1)/base && mkdir -p views && \
	for file in views_written/*; do \
	  if cmp -s $$file views/$${file#views_written/}; then echo "Views: $$file unchanged"; \
	  else cp $$file views/ && echo "Views: $$file written"; fi; \
	done
endef

export FLOW_DIR PROJECT_DIR BUILD_DIR

.PHONY: lane-synth lane-floorplan lane-place lane-final lane-views
.PHONY: surface-synth surface-floorplan surface-place surface-final surface-views top-synth
.PHONY: top-final check-power-sources
.PHONY: lane-clean surface-clean top-clean check-floorplan check-floorplan-selftest liberty-views

# Write the corners' clock gate views (see common.mk)
liberty-views:
	python3 $(PROJECT_DIR)/scripts/liberty_icg.py $(BUILD_DIR)/liberty \
	  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_*_nldm_220123.lib)

lane-synth: liberty-views
	$(call orfs,mcs_lane,$(LANE_SOURCES),synth)

lane-floorplan: lane-synth
	$(call orfs,mcs_lane,$(LANE_SOURCES),floorplan)

lane-place: lane-floorplan
	$(call orfs,mcs_lane,$(LANE_SOURCES),place place_repair_timing)
	$(call placed,mcs_lane,$(LANE_SOURCES))
	python3 $(PROJECT_DIR)/scripts/check_floorplan.py mcs_lane

lane-final: lane-place
	$(call orfs,mcs_lane,$(LANE_SOURCES),cts route finish)
	$(call vt_swap_eco,mcs_lane,$(LANE_SOURCES))
	$(call final_image,mcs_lane)

lane-views: lane-final
	$(call views,mcs_lane,$(LANE_SOURCES))

surface-synth: liberty-views
	$(call orfs,mcs_surface,$(SURFACE_SOURCES),synth)

surface-floorplan: surface-synth
	$(call orfs,mcs_surface,$(SURFACE_SOURCES),floorplan)

surface-place: surface-floorplan
	$(call orfs,mcs_surface,$(SURFACE_SOURCES),place place_repair_timing)
	$(call placed,mcs_surface,$(SURFACE_SOURCES))
	python3 $(PROJECT_DIR)/scripts/check_floorplan.py mcs_surface

surface-final: surface-place
	$(call orfs,mcs_surface,$(SURFACE_SOURCES),cts route finish)
	$(call vt_swap_eco,mcs_surface,$(SURFACE_SOURCES))
	$(call final_image,mcs_surface)

surface-views: surface-final
	$(call views,mcs_surface,$(SURFACE_SOURCES))

# The top's synthesis needs no partition views, so early sign-off can start from its netlist
top-synth: liberty-views
	$(call orfs,lobelia_mcs,$(TOP_SOURCES),$(BUILD_DIR)/lobelia_mcs/results/asap7/lobelia_mcs/base/1_2_yosys.v)

# The top's layout reads the partitions' final views
# Detailed routing repeats exactly only at a fixed thread count, so the top runs on TOP_CORES. The top
# builds after both partitions, beside nothing but their sign-offs, so it takes 14 of the 15 cores.
TOP_CORES ?= 14
top-final: lane-views surface-views top-synth
	$(call orfs,lobelia_mcs,$(TOP_SOURCES),floorplan place cts route NUM_CORES=$(TOP_CORES))
	$(call route_eco,lobelia_mcs,$(TOP_SOURCES),$(TOP_CORES))
	$(call orfs,lobelia_mcs,$(TOP_SOURCES),finish NUM_CORES=$(TOP_CORES))
	$(call vt_swap_eco,lobelia_mcs,$(TOP_SOURCES))
	$(call final_image,lobelia_mcs)

# Check that the committed IR feed points still match the top's grid
POWER_SOURCES_DIR := $(BUILD_DIR)/power_sources
check-power-sources: top-final
	mkdir -p $(POWER_SOURCES_DIR)
	openroad -python -no_splash -exit $(PROJECT_DIR)/scripts/power_sources.py \
	  $(BUILD_DIR)/lobelia_mcs/results/asap7/lobelia_mcs/base/2_floorplan.odb $(POWER_SOURCES_DIR)
	for level in lobelia_mcs mcs_lane mcs_surface; do \
	  diff -q $(POWER_SOURCES_DIR)/$$level.power.toml $(PROJECT_DIR)/signoff/$$level.power.toml || exit 1; \
	done

lane-clean surface-clean top-clean: %-clean:
	rm -rf $(BUILD_DIR)/$(patsubst lane,mcs_lane,$(patsubst surface,mcs_surface,$(patsubst top,lobelia_mcs,$*)))

check-floorplan:
	python3 $(PROJECT_DIR)/scripts/check_floorplan.py mcs_lane
	python3 $(PROJECT_DIR)/scripts/check_floorplan.py mcs_surface

check-floorplan-selftest:
	python3 $(PROJECT_DIR)/scripts/check_floorplan.py --selftest mcs_lane
	python3 $(PROJECT_DIR)/scripts/check_floorplan.py --selftest mcs_surface

# Pass any stock target to one level, for example lane-orfs-clean_place after a change of settings
lane-orfs-%: liberty-views
	$(call orfs,mcs_lane,$(LANE_SOURCES),$*)

surface-orfs-%: liberty-views
	$(call orfs,mcs_surface,$(SURFACE_SOURCES),$*)

top-orfs-%: liberty-views
	$(call orfs,lobelia_mcs,$(TOP_SOURCES),$*)
