# Speed grade base: release 1.0, core clock 941 ps (1.0625 GHz).
design = "design.json"

[vars]
build = "build/flow"
