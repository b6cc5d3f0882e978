# 1.1 GHZ GRADE
# The release flow's settings, with the changes below
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk
