# 112 Gb/s speed grade: the base grade's settings (flow/config.mk), then what the grade changes.
# The constraints (constraints/gabbro_cle_112g.sdc) and the sources (release 1.1's) come from tools/grade.mk.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk
