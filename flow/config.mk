# Flutemouth-RPR synthesis settings

export DESIGN_NAME = rpr
export PLATFORM = asap7

# sources
export VERILOG_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export SDC_FILE = constraints/rpr_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# front end
export SYNTH_HDL_FRONTEND = slang

# Keep every module but the carry-save levels and window queues, which
# flow/synth_keep.tcl leaves to be flattened, so that cell names still carry
# their unit for the row file fence and the per-unit counts. The size bar lies
# far above those leaves (under 2,000 gate equivalents each), so that only the
# list decides.
export SYNTH_HIERARCHICAL = 1
export SYNTH_CANONICALIZE_TCL = flow/synth_keep.tcl
export SYNTH_MINIMUM_KEEP_SIZE = 100000

# Propagate constants across the kept boundaries too. Without this and the
# flattening, synthesis left 2,730 tie loads, most of them on the filters'
# carry-save levels, and 115 flip-flops that hold a constant.
export SYNTH_OPT_HIER = 1

# libraries
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Map arithmetic to plain gates rather than the kit's FAx1 and HAxp5, and
# leave the mapping to the final ABC pass, because the stock adder cells are
# too slow for the 1 ns filter stages.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# The residency tags and row file stay flip-flops.
export SYNTH_MEMORY_MAX_BITS = 8192

# Outline, fixed at the first synthesis of the whole RTL: 11,420 um2 of cells
# and 5,618 um2 of banks at 52% need a core of 32,765 um2. A 3:2 die with the
# core 1.08 um inside it, on whole rows and sites, gives these.
export OUTLINE_CELL_AREA = 11420
export OUTLINE_BANK_AREA = 5618
export DIE_AREA = 0 0 224.370 149.580
export CORE_AREA = 1.080 1.080 223.290 148.500

# routing layers for signals
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
