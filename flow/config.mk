# design
DESIGN ?= bpu
BUILD_DIR ?= build/$(DESIGN)
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
THREADS ?= 4

# kit
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VT_FLAVORS := LVT RVT SLVT
VT_TAG.LVT := L
VT_TAG.RVT := R
VT_TAG.SLVT := SL
PRIMARY_TAG := $(VT_TAG.$(firstword $(VT_FLAVORS)))
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,$(VT_FLAVORS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(VT_TAG.$(vt))_1x_220121a.lef)
MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
MACRO_LIBS := $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeregfile_32x46.lib
cell_libs = $(foreach vt,$(VT_FLAVORS),$(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_$(1)_nldm_2*.lib*))
SLOW_LIBS := $(call cell_libs,SS)
DFF_LIB := $(LIB_DIR)/asap7sc7p5t_SEQ_$(firstword $(VT_FLAVORS))_SS_nldm_220123.lib
TAP_CELL := TAPCELL_ASAP7_75t_$(PRIMARY_TAG)
TIE_HIGH := TIEHIx1_ASAP7_75t_$(PRIMARY_TAG) H
TIE_LOW := TIELOx1_ASAP7_75t_$(PRIMARY_TAG) L
BUFFER_CELL := BUFx2_ASAP7_75t_$(PRIMARY_TAG) A Y

# synthesis
SYNTH_PERIOD := 1111
SYNTH_DRIVER := BUFx4_ASAP7_75t_R
SYNTH_LOAD := 3.9
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
SYNTH_EXCLUDE := fakeram_256x64 fakeregfile_32x46
SYNTH_PARAMETERS :=

# floorplan
SITE := asap7sc7p5t
UTILIZATION := 48
ASPECT_RATIO := 2.0
CORE_MARGIN := 2.16
WEST_MARGIN := 12.0
CHANNEL_WIDTH := 18.4
MACRO_HALO := 2.0
STRIP_WIDTH := 30.0
QUEUE_LOGIC_WIDTH := 10.0
# The outline was fixed at RTL freeze, so later RTL changes keep it.
CORE_WIDTH ?= 283.824
CORE_HEIGHT ?= 142.560
FABRIC_PIN_PITCH := 0.192
TAP_DISTANCE := 25
PIN_LAYERS_WEST := M4 M6
PIN_LAYERS_EAST := M4 M6
PIN_LAYERS_NORTH := M5
PIN_LAYERS_SOUTH := M5

# scan
SCAN_CHAINS := 16
FABRIC_CHAINS := 1
SCAN_EXCLUDE := u_sync u_reset_sync

# power grid
SUPPLY_PIN_LAYER := M7

# placement
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*
PLACE_DENSITY := 0.62
REPAIR_TNS_PERCENT := 30
# Setup is repaired to a margin over the slack that the estimates give. From global route to the extracted
# detailed route of run r7, r7's worst 100 endpoints moved by a median of 0 ps, but ten lost more than 20 ps and
# the queue writes from P3, whose wires cross from the centre to the queue, lost 23 to 54 ps. Only 282 endpoints
# lay within 40 ps at global route, so a 40 ps margin covers 95 of the 100 at little cost.
SETUP_MARGIN := 40

# clock tree
MACRO_FEED_LEVELS := 2

# routing
MIN_ROUTING_LAYER := M2
MAX_ROUTING_LAYER := M7
ROUTE_ITERATIONS := 64
