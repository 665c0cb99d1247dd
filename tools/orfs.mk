# Layout of one level in OpenROAD-flow-scripts, run by laypnr on the netlist of gatesyn.
#
#   make orfs-lpm_slice                            floorplan to detailed placement (ORFS_TO=place)
#   make orfs-lpm_slice ORFS_TO=cts                on to the clock tree
#   make orfs-lpm_slice ORFS_FROM=3_3_place_gp     again from that step (a stage or step name of ORFS)
#   make orfs-def-lpm_slice ORFS_STAGE=3_place     DEF of a saved step, which openroad and signoff read
#   make orfs-image-lpm_slice ORFS_STAGE=3_place   picture of that DEF
#   make orfs-clean-lpm_slice                      removes the level's results
#
# VARIANT=base|narrow picks the revision. A make of ORFS would run Yosys again, so the netlist of gatesyn
# is copied in as 1_2_yosys.v and both that file and its SDC are passed to ORFS with -o.

FLOW_HOME    ?= /opt/orfs/flow
LAYPNR       ?= /usr/local/bin/laypnr
OPENROAD     ?= openroad
ORFS_THREADS ?= 4
ORFS_WORK    ?= build/orfs
ORFS_LEVELS  ?= lpm_slice lpm_top
ORFS_TO      ?= place
ORFS_FROM    ?=
ORFS_STAGE   ?= 3_place
VARIANT      ?= base

ORFS_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef

orfs_results = $(abspath $(ORFS_WORK))/results/asap7/$(1)/$(VARIANT)

orfs_make = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) WORK_HOME=$(abspath $(ORFS_WORK)) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(ORFS_THREADS) VARIANT=$(VARIANT) \
  FUNC_SDC=$(abspath $(ORFS_SDC_$(1))) \
  -o $(call orfs_results,$(1))/1_2_yosys.v -o $(call orfs_results,$(1))/1_2_yosys.sdc

define orfs_level
ORFS_NETLIST_$(1) ?= $$(or $$(SYNTH_NETLIST_$(1)),build/$(1)/synth/$(1).v)
ORFS_SDC_$(1)     ?= constraints/$(1).func.sdc

# A new netlist or SDC drops 1_synth.odb, and with it every later step.
.PHONY: orfs-netlist-$(1) orfs-$(1) orfs-def-$(1) orfs-image-$(1) orfs-clean-$(1)
orfs-netlist-$(1): $$(ORFS_NETLIST_$(1)) $$(ORFS_SDC_$(1))
	@mkdir -p $$(call orfs_results,$(1))
	@if ! cmp -s $$(ORFS_NETLIST_$(1)) $$(call orfs_results,$(1))/1_2_yosys.v || \
	    ! cmp -s $$(ORFS_SDC_$(1)) $$(call orfs_results,$(1))/1_2_yosys.sdc; then \
	  cp $$(ORFS_NETLIST_$(1)) $$(call orfs_results,$(1))/1_2_yosys.v; \
	  cp $$(ORFS_SDC_$(1)) $$(call orfs_results,$(1))/1_2_yosys.sdc; \
	  rm -f $$(call orfs_results,$(1))/1_synth.odb; \
	fi

orfs-$(1): orfs-netlist-$(1)
	$$(if $$(ORFS_FROM),$$(call orfs_make,$(1)) do-$$(ORFS_FROM))
	$$(call orfs_make,$(1)) $$(ORFS_TO)

orfs-def-$(1):
	echo 'read_db $$(call orfs_results,$(1))/$$(ORFS_STAGE).odb' > $$(call orfs_results,$(1))/write_def.tcl
	echo 'write_def $$(call orfs_results,$(1))/$$(ORFS_STAGE).def' >> $$(call orfs_results,$(1))/write_def.tcl
	$$(LAYPNR) -exit $$(call orfs_results,$(1))/write_def.tcl

orfs-image-$(1): orfs-def-$(1)
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$$(ORFS_LEFS)" \
	  IMAGE_DEF=$$(call orfs_results,$(1))/$$(ORFS_STAGE).def \
	  IMAGE_PNG=$$(call orfs_results,$(1))/$$(ORFS_STAGE).png \
	  $$(OPENROAD) -exit flow/common/layout_image.tcl

orfs-clean-$(1):
	rm -rf $$(foreach kind,results logs reports objects,$$(abspath $$(ORFS_WORK))/$$(kind)/asap7/$(1)/$$(VARIANT))
endef

$(foreach level,$(ORFS_LEVELS),$(eval $(call orfs_level,$(level))))
