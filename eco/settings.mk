# Hold ECO settings

# Clock of the input ports that the ECO lifts, and the hold bar at FF in ps
ECO_CLOCK ?= clk
ECO_HOLD_BAR ?= 10
# Hold in ps below which a port gets stages. It stands 3.5 ps over the bar, because the FF Liberty view read the
# ports up to 2.2 ps below the block's own timing at release 1.3.
ECO_HOLD_TARGET ?= 13.5
# Hold in ps that one stage is counted to add at FF, to find how many stages a port needs
ECO_STAGE_GAIN ?= 7
# Stages in order of choice, gates joined by +, the last driving the registers
ECO_STAGES ?= buf0 inv0+inv1 xor0
# Largest load in fF that each spare kind drives within the transition limit of 320 ps at SS
ECO_LOAD_LIMITS ?= buf 50 inv 27 nand 18 xor 14 aoi 14 oai 14 nor 9.5
# Wire capacitance in fF per um and a D pin's in fF, to estimate a stage's load
ECO_WIRE_CAP ?= 0.19
ECO_PIN_CAP ?= 0.6
# Most gates taken from one group, so that each keeps gates for a later fix, and the farthest group from a
# register in um
ECO_GROUP_GATES ?= 4
ECO_REACH ?= 30
# Ports whose worst hold in ps is at most this get their endpoints listed
ECO_LIST_PS ?= 15
# Via resistance of each cut layer in ohms, as sign-off sets it for its extraction
ECO_CUTS ?= V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3
# Threads of the route, pinned so that the route repeats exactly
ECO_THREADS ?= 4
ECO_SETTINGS_ALL = ECO_CLOCK ECO_HOLD_BAR ECO_HOLD_TARGET ECO_STAGE_GAIN ECO_STAGES ECO_LOAD_LIMITS ECO_WIRE_CAP \
  ECO_PIN_CAP ECO_GROUP_GATES ECO_REACH ECO_LIST_PS ECO_CUTS ECO_THREADS
