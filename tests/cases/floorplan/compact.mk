include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export DIE_AREA  = 0 0 209.034 133.380
export CORE_AREA = 1.512 1.080 207.522 132.300
