# DESIGN
project_dir := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

export DESIGN_NAME = drayton_amdem
export PLATFORM = ihp-sg13g2
export VERILOG_FILES = $(sort $(wildcard $(project_dir)/rtl/*.sv))
export SDC_FILE = $(project_dir)/constraints/func.sdc

# MACROS
sram_dir = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
sram_masters = \
  RM_IHPSG13_1P_2048x64_c2_bm_bist \
  RM_IHPSG13_1P_512x32_c2_bm_bist \
  RM_IHPSG13_1P_64x64_c2_bm_bist \
  RM_IHPSG13_1P_256x32_c2_bm_bist \
  RM_IHPSG13_2P_256x32_c2_bm_bist

export ADDITIONAL_LEFS = $(foreach master,$(sram_masters),$(sram_dir)/lef/$(master).lef)
export ADDITIONAL_GDS = $(foreach master,$(sram_masters),$(sram_dir)/gds/$(master).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach master,$(sram_masters),$(sram_dir)/lib/$(master)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach master,$(sram_masters),$(sram_dir)/lib/$(master)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach master,$(sram_masters),$(sram_dir)/lib/$(master)_typ_1p20V_25C.lib)

# CORNERS
# Setup is signed off at the slow corner, so ABC maps against the slow
# Liberty rather than the platform's typical one.
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang

# The area script maps for delay on this kit, and its logic is faster than
# that of the speed script.
export ABC_AREA = 1

# ABC leaves about one buffer for every logic cell. They are removed ahead of
# the first sizing, so cells are counted without them.
export REMOVE_ABC_BUFFERS = 1

# Synthesis maps every carry chain as a Kogge-Stone tree unless this is set,
# and then passes these arguments instead. Naming the top again leaves
# Yosys's own Brent-Kung map, with fewer cells and a deeper carry tree.
export SYNTH_OPERATIONS_ARGS = -top $(DESIGN_NAME)
