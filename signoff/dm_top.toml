# The speed grade's file gives its name, design description and build
# folder: -D grade=g1125 signs off the 888 ps grade, and the default is
# release 1.0's 941 ps grade.
include = ["signoff/dm_top.limits.toml", "signoff/dm_top.power.toml", "signoff/grades/$grade.toml"]
patience = 4

[vars]
grade = "base"                 # base (941 ps) or g1125 (888 ps)
stage = "final"                # -D stage=place judges an earlier database of the flow

[files]
synth = "$build/synth/dm_top.synth.v"
odb = "$build/$stage/dm_top.odb"
gds = "$build/$stage/dm_top.gds"

[[macro]]
name = "fakeram_256x128"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { DM_GRADE = "$grade" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { DM_GRADE = "$grade" }

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.first"]
modes = ["func"]
reason = "the asynchronous core reset enters the core only through the two flops of dm_reset_sync"

[[crossing]]
scheme = "reset"
from = ["u_counters.core_reset_flag"]
modes = ["func"]
reason = "CORE_RESET reaches the ring side through its own dm_sync, whose output clears the counter copies"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_slave.run", "u_ring_slave.table_request", "u_ring_slave.count_request", "u_counters.core_idle", "u_counters.count_acknowledge", "u_table_write.table_acknowledge"]
reason = "single-bit levels (RUN, IDLE and the two four-phase handshakes), each through its own dm_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring_slave.table_address", "u_ring_slave.table_data"]
to = ["u_table_write.table_write_address", "u_table_write.table_write_data"]
reason = "the staged word is held from request to acknowledge, and the core captures it on the rising edge of the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_table_write.table_error"]
to = ["u_ring_slave.write_error"]
reason = "the core sets the error before it raises the acknowledge, and the ring side reads it only with the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_counters.blocks_in_held", "u_counters.blocks_out_held"]
to = ["u_ring_slave.blocks_in_copy", "u_ring_slave.blocks_out_copy"]
reason = "the held counts change only at a rising acknowledge, and the ring side copies them through a clock gate opened by the synchronized acknowledge"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL holds the scan ports with scan_out tied low"
