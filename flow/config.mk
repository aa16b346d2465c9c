# DESIGN
export PLATFORM = asap7
export DESIGN_NAME = ilkn_tx
export DESIGN_NICKNAME = ilkn_tx

# The top Makefile passes the source and macro lists.
export VERILOG_FILES = $(RTL_FILES)
export SDC_FILE = $(FUNC_SDC)
export ADDITIONAL_LEFS = $(MACRO_LEFS)
export ADDITIONAL_LIBS = $(MACRO_LIBS)

ifneq ($(BURST_STARTS),)
export VERILOG_TOP_PARAMS = BURST_STARTS $(BURST_STARTS)
endif

# RUN
export NUM_CORES = 4
export SKIP_REPORT_METRICS = 1

# SYNTHESIS
# Timing is judged at the slow corner, and the platform would otherwise map
# against the fast one.
export CORNER = WC

# The first Vt gives the flops and clock buffers. SLVT must stay under a
# quarter of the cells, and the make rule prints its share.
export ASAP7_USE_VT ?= LVT RVT SLVT

export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = flow/synth/synth.tcl
export SYNTH_HIER_SEPARATOR = /
export ABC_CLOCK_PERIOD_IN_PS = 888.89

# The platform's full-adder map is switched off, so the carry chains go to
# the Kogge-Stone map and adders stay prefix structures.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# The fakeregfile views have no layout, as the fakeram ones.
export GDS_ALLOW_EMPTY = fake.*
