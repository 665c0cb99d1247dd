# Layout of one level in OpenROAD-flow-scripts, run by laypnr on the netlist of gatesyn.
#
#   make orfs-lpm_slice                            floorplan to detailed placement (ORFS_TO=place)
#   make orfs-lpm_slice ORFS_TO=cts                on to the clock tree
#   make orfs-lpm_slice ORFS_TO=finish             on to routing, filler cells, final report and GDS
#   make orfs-lpm_slice ORFS_FROM=3_3_place_gp     again from that step (a stage or step name of ORFS)
#   make orfs-def-lpm_slice ORFS_STAGE=3_place     DEF of a saved step, which openroad and signoff read
#   make orfs-verilog-lpm_slice ORFS_STAGE=3_place netlist of a saved step
#   make orfs-image-lpm_slice ORFS_STAGE=3_place   picture of that DEF
#   make orfs-small-image-lpm_top ORFS_STAGE=6_final  picture of about 1000 px for the README
#   make orfs-clean-lpm_slice                      removes the level's results
#   make orfs-check-lpm_slice                      placement checks of CI on 3_place (CHECK_STAGE, CHECK_SDC)
#   make orfs-views-lpm_slice                      LEF and Liberty at ss, tt and ff of 6_final, in views/
#
# VARIANT=base|narrow picks the revision of the top; the slice has one, built as base. A make of ORFS
# would run Yosys again, so the netlist of gatesyn is copied in as 1_2_yosys.v and both that file and its
# SDC are passed to ORFS with -o.

FLOW_HOME    ?= /opt/orfs/flow
LAYPNR       ?= /usr/local/bin/laypnr
OPENROAD     ?= openroad
ORFS_THREADS ?= 4
# Placement and routing give the same layout again only at the same thread count, so each level's
# count is fixed: the layouts of record were made at these.
ORFS_THREADS_lpm_slice := 6
ORFS_THREADS_lpm_top   := 7
ORFS_WORK    ?= build/orfs
ORFS_LEVELS  ?= lpm_slice lpm_top
ORFS_TO      ?= place
ORFS_FROM    ?=
ORFS_STAGE   ?= 3_place
VARIANT      ?= base
CHECK_STAGE  ?= 3_place
VIEW_CORNERS ?= ss tt ff

ORFS_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef

orfs_results = $(abspath $(ORFS_WORK))/results/asap7/$(1)/$(VARIANT)
# one slice, laid out under the name base, serves both revisions of the top
orfs_slice_results = $(abspath $(ORFS_WORK))/results/asap7/lpm_slice/base

orfs_make = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) WORK_HOME=$(abspath $(ORFS_WORK)) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(or $(ORFS_THREADS_$(1)),$(ORFS_THREADS)) VARIANT=$(VARIANT) \
  FUNC_SDC=$(abspath $(ORFS_SDC_$(1))) \
  -o $(call orfs_results,$(1))/1_2_yosys.v -o $(call orfs_results,$(1))/1_2_yosys.sdc

# TOP LEVEL
# The top takes the netlist of its own synthesis and reads the slice by its views,
# so its pictures need the slice's LEF as well.
ORFS_NETLIST_lpm_top ?= $(SYNTH_NETLIST_lpm_top)
ORFS_SDC_lpm_top     ?= constraints/lpm_top.func.sdc
ORFS_SLICE_LEF       ?= $(orfs_slice_results)/views/lpm_slice.lef
ORFS_EXTRA_INPUTS_lpm_top = $(sort $(wildcard $(orfs_slice_results)/views/*)) \
  $(orfs_slice_results)/6_final.gds tools/hooks/routed_repair.tcl tools/hooks/hold_repair.tcl
ORFS_SMALL_WIDTH     ?= 1000

orfs-image-lpm_top: ORFS_LEFS += $(ORFS_SLICE_LEF)

orfs-netlist-lpm_top: orfs-parts-lpm_top

# laypnr's repairs also buffer against crosstalk on wires into and over hardened blocks, which no limit
# asks for. At the top's global route that put 19,000 buffers on the nets of the slices and overflowed,
# so the floorplan turns it off. Setup repair also stopped early on the first ends that it could not
# close, and left many others that it could; it goes on to close those, at a higher price of area,
# which the top has to spare. The settings stay in the database for the later steps.
ORFS_PARTS_lpm_top = $(call orfs_results,lpm_top)/signoff_parts.tcl

.PHONY: orfs-parts-lpm_top
orfs-parts-lpm_top:
	@mkdir -p $(call orfs_results,lpm_top)
	echo 'source $(abspath flow/common/dont_use.tcl)' > $(ORFS_PARTS_lpm_top)
	echo 'set_signoff_parts -noise_cures 0' >> $(ORFS_PARTS_lpm_top)
	echo 'set_opt_config -close_reachable 1 -area_per_period 10' >> $(ORFS_PARTS_lpm_top)

orfs-lpm_top: export PRE_FLOORPLAN_TCL = $(ORFS_PARTS_lpm_top)

# The placement hook lists the nets to the slices with their routing layers, and laypnr's own
# set_net_routing takes them before the first repair; the database keeps them for the later steps.
ORFS_LAYERS_lpm_top = $(call orfs_results,lpm_top)/net_layers.tcl

orfs-parts-lpm_top: orfs-layers-lpm_top
.PHONY: orfs-layers-lpm_top
orfs-layers-lpm_top:
	@mkdir -p $(call orfs_results,lpm_top)
	echo 'set file [open $$::env(RESULTS_DIR)/net_layers.tsv]' > $(ORFS_LAYERS_lpm_top)
	echo 'foreach line [split [read $$file] "\n"] {' >> $(ORFS_LAYERS_lpm_top)
	echo '  if {[regexp {^([^#\t]+)\t(\S+)\t(\S+)$$} $$line -> net layers length]} {' >> $(ORFS_LAYERS_lpm_top)
	echo '    set_net_routing -layers $$layers -max_length $$length [get_nets $$net]' >> $(ORFS_LAYERS_lpm_top)
	echo '  }' >> $(ORFS_LAYERS_lpm_top)
	echo '}' >> $(ORFS_LAYERS_lpm_top)
	echo 'close $$file' >> $(ORFS_LAYERS_lpm_top)

orfs-lpm_top: export PRE_RESIZE_TCL = $(ORFS_LAYERS_lpm_top)

# After detailed routing, laypnr's routed repair mends the limits that routing broke and the hold and
# setup misses on the routed wires (tools/hooks/routed_repair.tcl), at both levels.
orfs-lpm_top orfs-lpm_slice: export POST_DETAIL_ROUTE_TCL = $(abspath tools/hooks/routed_repair.tcl)
ORFS_EXTRA_INPUTS_lpm_slice = tools/hooks/routed_repair.tcl tools/hooks/hold_repair.tcl

# The flow's repair steps read the hold repair's policy (tools/hooks/hold_repair.tcl) through REPAIR_POLICY_TCL.
export REPAIR_POLICY_TCL = $(abspath tools/hooks/hold_repair.tcl)

.PHONY: orfs-small-image-lpm_top
orfs-small-image-lpm_top: orfs-def-lpm_top
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$(ORFS_LEFS) $(ORFS_SLICE_LEF)" IMAGE_WIDTH=$(ORFS_SMALL_WIDTH) \
	  IMAGE_DEF=$(call orfs_results,lpm_top)/$(ORFS_STAGE).def \
	  IMAGE_PNG=$(call orfs_results,lpm_top)/$(ORFS_STAGE)_small.png \
	  $(OPENROAD) -exit flow/lpm_top/image.tcl

define orfs_level
ORFS_NETLIST_$(1) ?= $$(or $$(SYNTH_NETLIST_$(1)),build/$(1)/synth/$(1).v)
ORFS_SDC_$(1)     ?= constraints/$(1).func.sdc
CHECK_SDC_$(1)    ?= $$(ORFS_SDC_$(1)) $$(filter-out $$(ORFS_SDC_$(1)),$$(wildcard constraints/$(1).*.sdc))

# A change in the content of any input of the layout (netlist, SDC, the level's and the common flow
# scripts and settings, this include, and for the top the slice's views and GDS) drops 1_synth.odb, and
# with it every later step, and the variant's objects (library copies and the GDS merge's layer and LEF
# list, which a change of ASAP7_USE_VT must renew). laypnr's make rule follows dates only.
#
# The routed-database ECO (the fill step's hook, flow/<level>/eco.tcl) acts only from the fill step on,
# so a change to it alone drops 6_1_fill.odb and the steps after it, and routing is kept.
ORFS_ECO_INPUTS_$(1) = $$(wildcard flow/$(1)/eco.tcl)
ORFS_INPUTS_$(1) = $$(ORFS_NETLIST_$(1)) $$(ORFS_SDC_$(1)) \
  $$(filter-out $$(ORFS_ECO_INPUTS_$(1)),$$(sort $$(wildcard flow/$(1)/* flow/common/*))) \
  tools/orfs.mk $$(ORFS_EXTRA_INPUTS_$(1))

.PHONY: orfs-netlist-$(1) orfs-$(1) orfs-def-$(1) orfs-verilog-$(1) orfs-image-$(1) orfs-clean-$(1) orfs-check-$(1)
orfs-netlist-$(1): $$(ORFS_NETLIST_$(1)) $$(ORFS_SDC_$(1))
	@mkdir -p $$(call orfs_results,$(1))
	@sha256sum $$(ORFS_INPUTS_$(1)) > $$(call orfs_results,$(1))/inputs.sha256.new || exit 1
	@if ! cmp -s $$(call orfs_results,$(1))/inputs.sha256.new $$(call orfs_results,$(1))/inputs.sha256; then \
	  echo "layout inputs of $(1) ($$(VARIANT)) changed: every step is redone"; \
	  cp $$(ORFS_NETLIST_$(1)) $$(call orfs_results,$(1))/1_2_yosys.v; \
	  cp $$(ORFS_SDC_$(1)) $$(call orfs_results,$(1))/1_2_yosys.sdc; \
	  rm -f $$(call orfs_results,$(1))/1_synth.odb; \
	  rm -rf $$(abspath $$(ORFS_WORK))/objects/asap7/$(1)/$$(VARIANT); \
	fi
	@mv $$(call orfs_results,$(1))/inputs.sha256.new $$(call orfs_results,$(1))/inputs.sha256
	@if [ -n "$$(ORFS_ECO_INPUTS_$(1))" ]; then \
	  sha256sum $$(ORFS_ECO_INPUTS_$(1)) > $$(call orfs_results,$(1))/eco_inputs.sha256.new || exit 1; \
	  if ! cmp -s $$(call orfs_results,$(1))/eco_inputs.sha256.new $$(call orfs_results,$(1))/eco_inputs.sha256; then \
	    echo "ECO inputs of $(1) ($$(VARIANT)) changed: the fill step and those after it are redone"; \
	    rm -f $$(call orfs_results,$(1))/6_1_fill.odb; \
	  fi; \
	  mv $$(call orfs_results,$(1))/eco_inputs.sha256.new $$(call orfs_results,$(1))/eco_inputs.sha256; \
	fi

orfs-$(1): orfs-netlist-$(1)
	$$(if $$(ORFS_FROM),$$(call orfs_make,$(1)) do-$$(ORFS_FROM))
	$$(call orfs_make,$(1)) $$(ORFS_TO)

# The DEF is replaced only when its content changes: the GDS merge of laypnr's make rule follows the
# DEF's date, and a merged GDS carries the date it was written, which the top's input hash would see.
orfs-def-$(1):
	echo 'read_db $$(call orfs_results,$(1))/$$(ORFS_STAGE).odb' > $$(call orfs_results,$(1))/write_def.tcl
	echo 'write_def $$(call orfs_results,$(1))/$$(ORFS_STAGE).def.new' >> $$(call orfs_results,$(1))/write_def.tcl
	$$(LAYPNR) -exit $$(call orfs_results,$(1))/write_def.tcl
	cmp -s $$(call orfs_results,$(1))/$$(ORFS_STAGE).def.new $$(call orfs_results,$(1))/$$(ORFS_STAGE).def && \
	  rm $$(call orfs_results,$(1))/$$(ORFS_STAGE).def.new || \
	  mv $$(call orfs_results,$(1))/$$(ORFS_STAGE).def.new $$(call orfs_results,$(1))/$$(ORFS_STAGE).def

# Netlist of a saved step, for the equivalence check of what the flow has made so far.
orfs-verilog-$(1):
	echo 'read_db $$(call orfs_results,$(1))/$$(ORFS_STAGE).odb' > $$(call orfs_results,$(1))/write_verilog.tcl
	echo 'write_verilog $$(call orfs_results,$(1))/$$(ORFS_STAGE).v' >> $$(call orfs_results,$(1))/write_verilog.tcl
	$$(LAYPNR) -exit $$(call orfs_results,$(1))/write_verilog.tcl

orfs-image-$(1): orfs-def-$(1)
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$$(ORFS_LEFS)" \
	  IMAGE_DEF=$$(call orfs_results,$(1))/$$(ORFS_STAGE).def \
	  IMAGE_PNG=$$(call orfs_results,$(1))/$$(ORFS_STAGE).png \
	  $$(OPENROAD) -exit flow/common/layout_image.tcl

# The flow's constraints come first: its endpoints are judged by them.
orfs-check-$(1):
	CHECK_DB=$$(or $$(CHECK_DB),$$(call orfs_results,$(1))/$$(CHECK_STAGE).odb) CHECK_SDC="$$(abspath $$(CHECK_SDC_$(1)))" \
	  $$(call orfs_make,$(1)) run RUN_SCRIPT=$$(abspath flow/common/check_placed.tcl) \
	  RUN_LOG_NAME_STEM=$$(CHECK_STAGE)_check

orfs-clean-$(1):
	rm -rf $$(foreach kind,results logs reports objects,$$(abspath $$(ORFS_WORK))/$$(kind)/asap7/$(1)/$$(VARIANT))
endef

$(foreach level,$(ORFS_LEVELS),$(eval $(call orfs_level,$(level))))

# VIEWS OF THE SLICE
# Each corner gets a session of its own, with that corner's libraries alone.
.PHONY: orfs-views-lpm_slice
# The views are written to views.new and a file replaces its copy in views/ only when its content changes.
orfs-views-lpm_slice:
	rm -rf $(call orfs_results,lpm_slice)/views.new
	$(foreach corner,$(VIEW_CORNERS),\
	  VIEW_CORNER=$(corner) VIEW_DIR=$(call orfs_results,lpm_slice)/views.new \
	  VIEW_DB=$(call orfs_results,lpm_slice)/6_final.odb VIEW_SPEF=$(call orfs_results,lpm_slice)/6_final.spef \
	  VIEW_SDC=$(abspath $(ORFS_SDC_lpm_slice)) \
	  $(call orfs_make,lpm_slice) run RUN_SCRIPT=$(abspath flow/lpm_slice/views.tcl) RUN_LOG_NAME_STEM=views_$(corner) &&) true
	mkdir -p $(call orfs_results,lpm_slice)/views
	for file in $(call orfs_results,lpm_slice)/views.new/*; do \
	  cmp -s $$file $(call orfs_results,lpm_slice)/views/$$(basename $$file) || \
	    cp $$file $(call orfs_results,lpm_slice)/views/ || exit 1; \
	done
	rm -rf $(call orfs_results,lpm_slice)/views.new
