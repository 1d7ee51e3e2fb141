# 112 Gb/s speed grade: the base grade's settings (flow/config.mk), then what the grade changes.
# The constraints (constraints/gabbro_cle_112g.sdc) and the sources (release 1.1's) come from tools/grade.mk.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# scan: a synchronizer's first stage can take its input through an inverter, since every scan flop
# gives QN only; such a stage must not end a chain either
export SCAN_SYNC_PASS_CELLS = BUF HB INV
