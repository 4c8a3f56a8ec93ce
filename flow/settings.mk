# Hylia-DRN flow settings

# Synthesis
SYNTH_VT ?= RVT LVT SLVT
SYNTH_SETTINGS = SYNTH_VT

# Floorplan
CORE_UTILIZATION ?= 62
CORE_ASPECT ?= 1.5
# Core outline in um, fixed at RTL freeze from 62% utilization at 3:2
CORE_WIDTH ?= 200.502
CORE_HEIGHT ?= 133.650
CORE_MARGIN ?= 2.16
FLOORPLAN_SETTINGS = CORE_UTILIZATION CORE_ASPECT CORE_WIDTH CORE_HEIGHT CORE_MARGIN

# Macros
# Instance paths of the checkpoint and log macros, with halos and the pin-face channel in um
MACRO_MASTER ?= fakeram7_64x28
CKPT_MACROS ?= *ckpt*
LOG_MACROS ?= *log*
CKPT_MACRO_COUNT ?= 26
MACRO_HALO_X ?= 1.08
MACRO_HALO_Y ?= 0.54
MACRO_CHANNEL ?= 3.24
# Gap between stacked macros, four M4 tracks
MACRO_GAP ?= 0.192
TAP_DISTANCE ?= 25
MACRO_SETTINGS = MACRO_MASTER CKPT_MACROS LOG_MACROS CKPT_MACRO_COUNT MACRO_HALO_X MACRO_HALO_Y MACRO_CHANNEL \
  MACRO_GAP TAP_DISTANCE

# Pins
NORTH_PIN_LAYERS ?= M5
SOUTH_PIN_LAYERS ?= M5 M7
SIDE_PIN_LAYERS ?= M6
PIN_CORNER ?= 4.32
PIN_SETTINGS = NORTH_PIN_LAYERS SOUTH_PIN_LAYERS SIDE_PIN_LAYERS PIN_CORNER

# Power grid
# Each strap pair gives width, spacing, pitch and offset from the core edge, in um. M8 and M9 carry nothing but
# supply, so their straps are as wide and as close as the rules for wide metal allow.
PDN_M5 ?= 0.12 0.072 5.4 0.3
PDN_M6 ?= 0.288 0.096 5.4 0.513
PDN_M7 ?= 0.544 0.32 10.8 1.0
PDN_M8 ?= 1.6 1.0 5.2 0.5
PDN_M9 ?= 1.6 1.0 5.2 0.5
# Straps over each macro, from its M4 supply pins to M8, with the halo that the macro grid covers in um (west,
# south, east, north). The halo meets the next macro's in the gap of a column.
PDN_MACRO_M5 ?= 0.504 0.4 2.0 0.2
PDN_MACRO_M6 ?= 0.544 0.2 2.0 0.2
PDN_MACRO_M7 ?= 0.544 0.32 2.16 0.3
PDN_MACRO_HALO ?= 0.5 0.096 0.5 0.096
PDN_SETTINGS = PDN_M5 PDN_M6 PDN_M7 PDN_M8 PDN_M9 PDN_MACRO_M5 PDN_MACRO_M6 PDN_MACRO_M7 PDN_MACRO_HALO

# Scan
SCAN_CHAINS ?= 16
SCAN_BALANCE_PCT ?= 5
SCAN_LOCKUP ?= DLLx1_ASAP7_75t_R
# Flops that the scan swap makes SLVT: the free vectors of every bank, which end the longest paths of the rename
# loop (a tag's take) and start the predicate bank choice, and the predicate rank at that choice's end. Brackets
# in the patterns are literal.
FAST_FLOPS ?= u_rename_core.g_*_bank[*].u_bank.free_q* u_rename_core.u_prep.pred_rank_q*
SCAN_SETTINGS = SCAN_CHAINS SCAN_BALANCE_PCT SCAN_LOCKUP FAST_FLOPS

# Placement
SIGNAL_LAYERS ?= M2-M7
CLOCK_LAYERS ?= M4-M7
PLACE_DENSITY ?= 0.70
PLACE_SEED ?= 1
# Spare cells
# Pitch in um of the grid of spare groups, and the cells of a group as kind, cell and count. A group may lie up to
# SPARE_SHIFT um off its grid point to clear a tap.
SPARE_PITCH ?= 12
SPARE_CELLS ?= nand NAND2xp5_ASAP7_75t_L 2 nor NOR2xp33_ASAP7_75t_L 2 inv INVx1_ASAP7_75t_L 2 \
  aoi AOI22xp5_ASAP7_75t_L 1 oai OAI22xp5_ASAP7_75t_L 1 xor XOR2xp5_ASAP7_75t_L 1 buf BUFx2_ASAP7_75t_L 1 \
  flop SDFHx1_ASAP7_75t_L 1 tiehi TIEHIx1_ASAP7_75t_R 1 tielo TIELOx1_ASAP7_75t_R 1
SPARE_SHIFT ?= 1.0
PLACE_SETTINGS = SIGNAL_LAYERS CLOCK_LAYERS PLACE_DENSITY PLACE_SEED SPARE_PITCH SPARE_CELLS SPARE_SHIFT

# Clock trees
# Buffers for the tree and its root, the skew bound in ps, and the size and span in um of a leaf cluster
CTS_BUFFERS ?= BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
CTS_ROOT_BUFFER ?= BUFx16f_ASAP7_75t_L
CTS_MAX_SKEW ?= 40
CTS_CLUSTER_SIZE ?= 24
CTS_CLUSTER_DIAMETER ?= 40
# Buffer between each macro's clock gate and its clock pin, and a first guess in ps of the delay of gate and
# buffer at each corner, before it is measured
CTS_MACRO_BUFFER ?= BUFx4_ASAP7_75t_L
CTS_MACRO_GUESS_SS ?= 80
CTS_MACRO_GUESS_FF ?= 45
# Cost in ps charged for each um between a tree net's driver and a macro's clock gate, for the wire between them
CTS_MACRO_WIRE_COST ?= 0.3
# Setup slack in ps that repair keeps in hand after the tree and at global routing, since sign-off's slack has
# come out up to 5 ps below the flow's own
SETUP_MARGIN ?= 15
# Hold slack in ps that repair keeps in hand at both corners
HOLD_MARGIN ?= 10
# Most loads on one net of the scan_en tree
SCAN_ENABLE_FANOUT ?= 64
CTS_SETTINGS = CTS_BUFFERS CTS_ROOT_BUFFER CTS_MAX_SKEW CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_MACRO_BUFFER \
  CTS_MACRO_GUESS_SS CTS_MACRO_GUESS_FF CTS_MACRO_WIRE_COST SETUP_MARGIN HOLD_MARGIN SCAN_ENABLE_FANOUT

# Routing
# Global routing capacity taken off each layer, as layer and share
ROUTE_ADJUSTMENT ?= M2 0.3 M3 0.25 M4 0.25 M5 0.2 M6 0.2 M7 0.2
ROUTE_SEED ?= 0
ROUTE_SETTINGS = ROUTE_ADJUSTMENT ROUTE_SEED

# ECO
# Repairs that the ECO runs on the routed design, in order
ECO_REPAIR ?= setup hold
# Largest setup miss in ps that the ECO repairs; a larger one is left to the RTL
ECO_SETUP_REACH ?= 30
# Hold slack in ps that the ECO keeps in hand, below the earlier stages' margin so that it mends misses without
# padding every end that meets hold narrowly
ECO_HOLD_MARGIN ?= 2
ECO_SETTINGS = ECO_REPAIR ECO_SETUP_REACH ECO_HOLD_MARGIN

# Final layout
# Fill of every flavour, since a gap takes the implant of its neighbours
FILL_CELLS ?= FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L \
  FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL
# Bumps of each rail on a square grid, the VSS grid shifted by half a pitch, with pitch, pad size and the
# spacing of feed points along a strap in um
BUMP_PITCH ?= 35
BUMP_SIZE ?= 16
BUMP_POINT_STEP ?= 2
FINAL_SETTINGS = FILL_CELLS BUMP_PITCH BUMP_SIZE BUMP_POINT_STEP

# Hand-off views
# Cells without function, left out of the netlist
PHYSICAL_CELLS ?= FILLER* TAPCELL*
VIEW_SETTINGS = PHYSICAL_CELLS
