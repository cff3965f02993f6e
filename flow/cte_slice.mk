# Slice settings

SLICE_DESIGN   := cte_slice
SLICE_THREADS  := $(or $(THREADS),8)

# Synthesis
SLICE_RTL      := $(shell python3 -c "import json; print(*json.load(open('designs/cte_slice.json'))['files'])")
SLICE_KEEP     := cte_steer cte_bank cte_drain cte_split cte_slice_cfg
SLICE_VT       := LVT RVT SLVT
SLICE_PERIOD   := 1176.5
SLICE_MACROS   := fakeregfile_64x64 fakeregfile_128x64

# Trial sizes are built with NUM_BANKS=2 or 8 on the command line. The RTL
# default stands when it is empty.
NUM_BANKS      ?=
SLICE_PARAMS   := $(if $(NUM_BANKS),NUM_BANKS=$(NUM_BANKS))
SLICE_BUILD    := build/cte_slice$(if $(NUM_BANKS),/banks$(NUM_BANKS))

# DFFHQx4, the latches and the falling-edge flops have no scan twin. Scan
# flops and clock gates come in by instance and by the scan swap only.
SLICE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHLx* DLLx* DFFASRHQN*
SLICE_SYNTH_DONT_USE := $(SLICE_DONT_USE) SDF* ICG*

# Constraints
# The flow times the functional mode, and sign-off reads both.
SLICE_SDC_FUNC  := constraints/cte_slice_func.sdc
SLICE_SDC_SHIFT := constraints/cte_slice_shift.sdc

# Floorplan
# The outline follows the synthesized area unless SLICE_DIE gives it as
# width and height in um, which fixes it for the top once the RTL is frozen.
SLICE_DIE        ?=
SLICE_UTIL       := 0.53
SLICE_ASPECT     := 1.5
SLICE_CORE_MARGIN := 2.16
SLICE_MACRO_HALO := 2.0
SLICE_TAP_DISTANCE := 25
SLICE_PIN_LAYER  := M4
SLICE_MAX_LAYER  := M5

# Cell area growth from the synthesized netlist to the end of repair, as
# fractions of the logic area, and hold buffers per macro input.
SLICE_GROWTH_TREE   := 0.04
SLICE_GROWTH_REPAIR := 0.10
SLICE_HOLD_BUFFERS  := 5

# Power grid
SLICE_PDN := flow/slice_pdn_grid.tcl

# Scan
SLICE_SCAN_CHAINS := 4

# Placement
SLICE_DENSITY      := 0.62
SLICE_SLVT_MAX     := 0.25

# Clock tree
# The 6 ps hold margin is a first setting, not yet checked against the
# sign-off timing of the routed slice.
SLICE_CTS_BUFFER   := BUFx12f_ASAP7_75t_L
SLICE_INSERTION_MAX := 350
SLICE_SKEW_MAX     := 60
SLICE_SETUP_MARGIN := 0
SLICE_HOLD_MARGIN  := 6

# Hold repair stops once its buffers reach this share of the cells.
SLICE_HOLD_BUFFER_PCT := 10
