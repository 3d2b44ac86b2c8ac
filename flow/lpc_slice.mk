# SLICE PARTITION FLOW
# ORFS synthesis, then the slice's own OpenROAD stages, each writing a database to build/lpc_slice.
# A stage runs again when the content of its inputs changes: each has a stamp holding a hash of its
# inputs, and the stamp is rewritten only when that hash differs, so dates alone never start a stage.

SLICE_DIR      := build/lpc_slice
SLICE_FLOW     := flow/lpc_slice
SLICE_ORFS     := $(SLICE_DIR)/orfs
SLICE_RESULTS  := $(SLICE_ORFS)/results/asap7/lpc_slice/base
SLICE_RTL      ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/lpc_slice.json"))["files"]))')
# Twelve threads: in make signoff the slice's layout runs beside the top's synthesis alone, on 15 cores.
SLICE_THREADS  := 12

# The platform sets its own DONT_USE_CELLS, so the list is given on ORFS's command line. DFFHQx4 has no
# scan twin and must not appear in the netlist.
SLICE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

SLICE_COMMON   := $(SLICE_FLOW)/setup.tcl $(SLICE_FLOW)/settings.tcl $(SLICE_FLOW)/checks.tcl \
                  $(SLICE_FLOW)/reports.tcl flow/lpc_slice.sdc

# $(call slice_stamp,inputs,settings): hash of the inputs' content and of the settings text
define slice_stamp
	@mkdir -p $(@D)
	@{ echo '$(2)'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "slice: $(notdir $@) inputs changed"; fi
endef

# $(call slice_views,folder): the views, one OpenROAD session a corner
define slice_views
	@mkdir -p $(SLICE_DIR)/logs
	@for corner in slow typical fast; do \
	  echo "slice: $(1), $$corner"; start=$$(date +%s); \
	  SLICE_BUILD=$(SLICE_DIR) SLICE_CORNER=$$corner SLICE_VIEWS=$(1) openroad -no_init -threads $(SLICE_THREADS) \
	    -exit $(SLICE_FLOW)/views.tcl > $(SLICE_DIR)/logs/$(1)_$$corner.log 2>&1 \
	    || { tail -40 $(SLICE_DIR)/logs/$(1)_$$corner.log; echo "slice: $(1) failed"; exit 1; }; \
	  echo "slice: $(1), $$corner, took $$(( $$(date +%s) - start )) s"; \
	done
endef

# $(call slice_stage,name): one OpenROAD session with its log and its run time
define slice_stage
	@mkdir -p $(SLICE_DIR)/logs
	@echo "slice: $(1)"
	@start=$$(date +%s); \
	SLICE_BUILD=$(SLICE_DIR) openroad -no_init -threads $(SLICE_THREADS) -exit $(SLICE_FLOW)/$(1).tcl \
	  > $(SLICE_DIR)/logs/$(1).log 2>&1 || { tail -40 $(SLICE_DIR)/logs/$(1).log; echo "slice: $(1) failed"; exit 1; }; \
	echo "slice: $(1) took $$(( $$(date +%s) - start )) s" | tee $(SLICE_DIR)/logs/$(1).time
endef

.PHONY: slice-synth slice-floorplan slice-pdn slice-scan slice-gpl slice-stitch slice-place slice-cts \
        slice-grt slice-route slice-fill slice-eco slice-final slice-gds slice-views slice-views-placed slice-picture \
        slice-layout slice-signoff slice-early slice-check slice-ci slice-clean slice-force

slice-synth:        $(SLICE_DIR)/synth.v
slice-floorplan:    $(SLICE_DIR)/floorplan.odb
slice-pdn:          $(SLICE_DIR)/pdn.odb
slice-scan:         $(SLICE_DIR)/scan.odb
slice-gpl:          $(SLICE_DIR)/gpl.odb
slice-stitch:       $(SLICE_DIR)/stitch.odb
slice-place:        $(SLICE_DIR)/place.odb
slice-cts:          $(SLICE_DIR)/cts.odb
slice-grt:          $(SLICE_DIR)/grt.odb
slice-route:        $(SLICE_DIR)/route.odb
slice-fill:         $(SLICE_DIR)/fill.odb
slice-eco:          $(SLICE_DIR)/final.odb
slice-final:        $(SLICE_DIR)/final.v
slice-gds:          $(SLICE_DIR)/final.gds
slice-views:        $(SLICE_DIR)/views/lpc_slice.lef
slice-views-placed: $(SLICE_DIR)/views_placed/lpc_slice.lef
slice-picture:      doc/images/lpc_slice_routed.png

# The routed slice with its GDS and hand-off views.
slice-layout: slice-gds slice-views

slice-force:

# SYNTHESIS
$(SLICE_DIR)/stamps/synth: slice-force
	$(call slice_stamp,$(SLICE_RTL) $(SLICE_FLOW)/config.mk $(SLICE_FLOW)/synth.tcl flow/lpc_slice.sdc,$(SLICE_DONT_USE) $(SLICE_RTL))

$(SLICE_DIR)/synth.v: $(SLICE_DIR)/stamps/synth
	@echo "slice: synthesis"
	@rm -rf $(SLICE_ORFS)
	@mkdir -p $(SLICE_DIR)/logs
	@start=$$(date +%s); \
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/$(SLICE_FLOW)/config.mk WORK_HOME=$(CURDIR)/$(SLICE_ORFS) \
	  NUM_CORES=$(SLICE_THREADS) DONT_USE_CELLS="$(SLICE_DONT_USE)" \
	  SLICE_RTL="$(addprefix $(CURDIR)/,$(SLICE_RTL))" $(CURDIR)/$(SLICE_RESULTS)/1_2_yosys.v \
	  > $(SLICE_DIR)/logs/synth.log 2>&1 || { tail -40 $(SLICE_DIR)/logs/synth.log; echo "slice: synthesis failed"; exit 1; }; \
	echo "slice: synthesis took $$(( $$(date +%s) - start )) s" | tee $(SLICE_DIR)/logs/synth.time
	@cp $(SLICE_RESULTS)/1_2_yosys.v $@
	@cp $(SLICE_ORFS)/reports/asap7/lpc_slice/base/synth_stat.txt $(SLICE_ORFS)/reports/asap7/lpc_slice/base/synth_clockgate.txt $(SLICE_DIR)/logs/

# FLOORPLAN, POWER GRID, SCAN, PLACEMENT
$(SLICE_DIR)/stamps/floorplan: slice-force | $(SLICE_DIR)/synth.v
	$(call slice_stamp,$(SLICE_DIR)/synth.v $(SLICE_FLOW)/floorplan.tcl $(SLICE_FLOW)/pins.tcl $(SLICE_COMMON))
$(SLICE_DIR)/floorplan.odb: $(SLICE_DIR)/stamps/floorplan
	$(call slice_stage,floorplan)

$(SLICE_DIR)/stamps/pdn: slice-force | $(SLICE_DIR)/floorplan.odb
	$(call slice_stamp,$(SLICE_DIR)/floorplan.odb $(SLICE_FLOW)/pdn.tcl $(SLICE_COMMON))
$(SLICE_DIR)/pdn.odb: $(SLICE_DIR)/stamps/pdn
	$(call slice_stage,pdn)

$(SLICE_DIR)/stamps/scan: slice-force | $(SLICE_DIR)/pdn.odb
	$(call slice_stamp,$(SLICE_DIR)/pdn.odb $(SLICE_FLOW)/scan.tcl $(SLICE_COMMON))
$(SLICE_DIR)/scan.odb: $(SLICE_DIR)/stamps/scan
	$(call slice_stage,scan)

$(SLICE_DIR)/stamps/gpl: slice-force | $(SLICE_DIR)/scan.odb
	$(call slice_stamp,$(SLICE_DIR)/scan.odb $(SLICE_FLOW)/gpl.tcl $(SLICE_FLOW)/pins.tcl $(SLICE_COMMON))
$(SLICE_DIR)/gpl.odb: $(SLICE_DIR)/stamps/gpl
	$(call slice_stage,gpl)

# SCAN CHAINS
# Stitched by location after global placement, so that legalization sees the chain wires and their buffers.
$(SLICE_DIR)/stamps/stitch: slice-force | $(SLICE_DIR)/gpl.odb
	$(call slice_stamp,$(SLICE_DIR)/gpl.odb $(SLICE_FLOW)/stitch.tcl $(SLICE_FLOW)/pins.tcl $(SLICE_COMMON))
$(SLICE_DIR)/stitch.odb: $(SLICE_DIR)/stamps/stitch
	$(call slice_stage,stitch)

$(SLICE_DIR)/stamps/dpl: slice-force | $(SLICE_DIR)/stitch.odb
	$(call slice_stamp,$(SLICE_DIR)/stitch.odb $(SLICE_FLOW)/dpl.tcl $(SLICE_COMMON))
$(SLICE_DIR)/place.odb: $(SLICE_DIR)/stamps/dpl
	$(call slice_stage,dpl)

# CLOCK TREE, ROUTING, ECO
$(SLICE_DIR)/stamps/cts: slice-force | $(SLICE_DIR)/place.odb
	$(call slice_stamp,$(SLICE_DIR)/place.odb $(SLICE_FLOW)/cts.tcl $(SLICE_COMMON))
$(SLICE_DIR)/cts.odb: $(SLICE_DIR)/stamps/cts
	$(call slice_stage,cts)

$(SLICE_DIR)/stamps/grt: slice-force | $(SLICE_DIR)/cts.odb
	$(call slice_stamp,$(SLICE_DIR)/cts.odb $(SLICE_FLOW)/grt.tcl $(SLICE_COMMON))
$(SLICE_DIR)/grt.odb: $(SLICE_DIR)/stamps/grt
	$(call slice_stage,grt)

$(SLICE_DIR)/stamps/drt: slice-force | $(SLICE_DIR)/grt.odb
	$(call slice_stamp,$(SLICE_DIR)/grt.odb $(SLICE_FLOW)/drt.tcl $(SLICE_COMMON))
$(SLICE_DIR)/route.odb: $(SLICE_DIR)/stamps/drt
	$(call slice_stage,drt)

$(SLICE_DIR)/stamps/fill: slice-force | $(SLICE_DIR)/route.odb
	$(call slice_stamp,$(SLICE_DIR)/route.odb $(SLICE_FLOW)/fill.tcl $(SLICE_COMMON))
$(SLICE_DIR)/fill.odb: $(SLICE_DIR)/stamps/fill
	$(call slice_stage,fill)

$(SLICE_DIR)/stamps/eco: slice-force | $(SLICE_DIR)/fill.odb
	$(call slice_stamp,$(SLICE_DIR)/fill.odb $(SLICE_FLOW)/eco.tcl $(SLICE_COMMON))
$(SLICE_DIR)/final.odb: $(SLICE_DIR)/stamps/eco
	$(call slice_stage,eco)

# FINAL OUTPUTS
# Netlist, DEF, the SPEF of each corner and the final reports.
$(SLICE_DIR)/stamps/final: slice-force | $(SLICE_DIR)/final.odb
	$(call slice_stamp,$(SLICE_DIR)/final.odb $(SLICE_FLOW)/final.tcl $(SLICE_COMMON))
$(SLICE_DIR)/final.v: $(SLICE_DIR)/stamps/final
	$(call slice_stage,final)

# The platform's technology file names its LEFs relative to the DEF's folder, so the copy made here does the
# same. Read from elsewhere, KLayout would drop the vias with only a warning. The platform ships no GDS for
# the fakeram SRAMs, which stay empty cells that sign-off reads as black boxes with their LEF pins.
SLICE_PLATFORM := $(FLOW_HOME)/platforms/asap7
SLICE_LEFS     := $(SLICE_PLATFORM)/lef/asap7_tech_1x_201209.lef $(SLICE_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                  $(SLICE_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(SLICE_PLATFORM)/lef/fakeram_256x128.lef \
                  $(SLICE_PLATFORM)/lef/fakeram7_256x32.lef
SLICE_GDS_IN   := $(SLICE_PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(SLICE_PLATFORM)/gds/asap7sc7p5t_28_R_220121a.gds

$(SLICE_DIR)/final.gds: $(SLICE_DIR)/final.v
	@echo "slice: GDS"
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(SLICE_PLATFORM)/KLayout/asap7.lyt \
	  --output $(SLICE_DIR)/klayout.lyt --lef-files $(SLICE_LEFS) --reference-dir $(SLICE_DIR)
	@start=$$(date +%s); \
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=lpc_slice -rd in_def=$(SLICE_DIR)/final.def \
	  -rd in_files="$(SLICE_GDS_IN)" -rd seal_file="" -rd out_file=$(SLICE_DIR)/final.new.gds -rd tech_file=$(SLICE_DIR)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(SLICE_DIR)/logs/gds.log 2>&1 \
	  || { tail -20 $(SLICE_DIR)/logs/gds.log; echo "slice: GDS failed"; exit 1; }; \
	echo "slice: GDS took $$(( $$(date +%s) - start )) s" | tee $(SLICE_DIR)/logs/gds.time
	@mv $(SLICE_DIR)/final.new.gds $@

doc/images/lpc_slice_routed.png: $(SLICE_DIR)/final.v
	@mkdir -p $(SLICE_DIR)/logs
	$(or $(PYTHON_EXE),python3) scripts/layout_picture.py --view routed --def $(SLICE_DIR)/final.def \
	  --lef $(SLICE_LEFS) --title "lpc_slice, routed" --width 600 --png $@ > $(SLICE_DIR)/logs/picture.log 2>&1 \
	  || { tail -5 $(SLICE_DIR)/logs/picture.log; exit 1; }
	@tail -1 $(SLICE_DIR)/logs/picture.log

# HAND-OFF VIEWS
# One Liberty view a corner, each corner in a session of its own, and the abstract. The routed views, with
# the netlist and SPEF beside them, are the ones that the top signs off with. The placed views are estimates
# that let the top place without a routed slice.
$(SLICE_DIR)/stamps/views: slice-force | $(SLICE_DIR)/final.v
	$(call slice_stamp,$(SLICE_DIR)/final.odb $(SLICE_DIR)/final.v $(SLICE_FLOW)/views.tcl $(SLICE_COMMON))
$(SLICE_DIR)/views/lpc_slice.lef: $(SLICE_DIR)/stamps/views
	$(call slice_views,views)
	@cp $(SLICE_DIR)/final.v $(SLICE_DIR)/views/lpc_slice.v
	@for corner in slow typical fast; do cp $(SLICE_DIR)/spef/lpc_slice_$$corner.spef $(SLICE_DIR)/views/; done

$(SLICE_DIR)/stamps/views_placed: slice-force | $(SLICE_DIR)/place.odb
	$(call slice_stamp,$(SLICE_DIR)/place.odb $(SLICE_FLOW)/views.tcl $(SLICE_COMMON))
$(SLICE_DIR)/views_placed/lpc_slice.lef: $(SLICE_DIR)/stamps/views_placed
	$(call slice_views,views_placed)

# CHECKS
# Sign-off's early run and the floorplan and scan check read the legalized database. Legalizing takes
# under half a minute and keeps the repair buffers out of the SRAM keep-outs.
slice-early: $(SLICE_DIR)/place.odb
	signoff run signoff/lpc_slice.toml --early $(SLICE_DIR)/place.odb --out build/signoff/lpc_slice.early

slice-check: $(SLICE_DIR)/place.odb
	SLICE_BUILD=$(SLICE_DIR) SLICE_CHECK_ODB=place.odb openroad -no_init -threads $(SLICE_THREADS) -exit \
	  scripts/check_floorplan.tcl

# The whole sign-off run on the routed slice, which writes its figures to runs/signoff.csv for committing.
# It takes a while. Within make signoff the layout is taken as
# built (SIGNOFF_BUILT).
slice-signoff: $(if $(SIGNOFF_BUILT),,slice-layout)
	signoff run signoff/lpc_slice.toml --record -j 4 --out build/signoff/lpc_slice

# Synthesis through placement, then both checks. Every stage's own checks stop the run as well.
slice-ci: slice-early slice-check

slice-clean:
	rm -rf $(SLICE_DIR)
