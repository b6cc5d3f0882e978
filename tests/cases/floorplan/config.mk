export DESIGN_NAME = tre
export PLATFORM    = asap7
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
export ASAP7_USE_VT = LVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef

export CORE_UTILIZATION  = 52
export CORE_ASPECT_RATIO = 0.7143
export MAX_ROUTING_LAYER = M7
