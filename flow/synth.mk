# SYNTHESIS
synth_root := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
synth_dir := $(synth_root)/build/synth
synth_netlist := $(synth_dir)/drayton_amdem.v
synth_results := $(synth_dir)/results/ihp-sg13g2/drayton_amdem/base
synth_flow_args := DESIGN_CONFIG=$(synth_root)/flow/config.mk WORK_HOME=$(synth_dir) NUM_CORES=4

.PHONY: synth synth-count
synth: $(synth_netlist) synth-count

$(synth_netlist): $(call stamp,$(wildcard $(synth_root)/rtl/*.sv) $(synth_root)/constraints/func.sdc $(synth_root)/flow/config.mk)
	$(MAKE) -C $(FLOW_HOME) $(synth_flow_args) clean_synth
	$(THREADS) 4 $(FLOW_MAKE) -C $(FLOW_HOME) $(synth_flow_args) synth
	cp $(synth_results)/1_2_yosys.v $@

# Buffers and ties are counted apart, since placement removes the buffers
# that ABC leaves and resizes the rest. ABC also uses delay cells as buffers.
synth-count: $(synth_netlist)
	@awk '$$3 != "(" { next } \
	  $$1 ~ /^RM_IHPSG13_/ { macros++ } \
	  $$1 !~ /^sg13g2_/ { next } \
	  { cells++ } \
	  $$1 ~ /^sg13g2_(buf|dlygate)/ { buffers++ } \
	  $$1 ~ /^sg13g2_tie(hi|lo)$$/ { ties++ } \
	  END { printf "standard cells %d, macros %d\nwithout buffers %d\nwithout buffers and ties %d\n", \
	    cells, macros, cells - buffers, cells - buffers - ties }' $<
