# Speed grade g1125: core clock 888 ps (1.125 GHz), in release 1.0's outline.
# Its design description differs from design.json only in the clock's period
# (scripts/grade_design.py writes it).
name = "dm_top-g1125"
design = "designs/g1125.json"

[vars]
build = "build/g1125"
