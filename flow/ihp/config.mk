export DESIGN_NAME = exu
export DESIGN_NICKNAME = exu
export PLATFORM = ihp-sg13g2

export VERILOG_FILES = $(EXU_VERILOG_FILES) $(EXU_ROOT)/flow/ihp/clock_gate.v
export SDC_FILE = $(EXU_ROOT)/constraints/exu_ihp.func.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_CANONICALIZE_TCL = $(EXU_ROOT)/flow/synth_names.tcl

# synthesis at the slow corner
export LIB_FILES = $(SLOW_LIB_FILES)
export ABC_CLOCK_PERIOD_IN_PS = 5998

# the area script maps for delay here and gave faster logic than the default
export ABC_AREA = 1

# the quick abc pass of the coarse script turned every adder into a ripple chain, which the final
# mapping kept because its delay model has no wires
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# abc buffers are removed before placement and repair rebuilds the trees
export REMOVE_ABC_BUFFERS = 1

# flip-flops map to the Q-only type, whose scan twin is the narrowest
export DONT_USE_CELLS += sg13g2_dfrbp_1
