export DESIGN_NAME = exu
export DESIGN_NICKNAME = exu
export PLATFORM = asap7

export VERILOG_FILES = $(EXU_VERILOG_FILES) $(EXU_ROOT)/flow/asap7/clock_gate.v
export SDC_FILE = $(EXU_ROOT)/constraints/exu_asap7.func.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_CANONICALIZE_TCL = $(EXU_ROOT)/flow/synth_names.tcl

# synthesis at the slow corner
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 1066

# LVT first gives the flip-flops and clock buffers; SLVT is held under 25% of cells
export ASAP7_USE_VT = LVT RVT SLVT

# the stock adder map and abc in the coarse pass gave slow adders
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
