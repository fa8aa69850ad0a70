# Taree decoder sign-off

include = "signoff/taree.limits.toml"
design = "design.json"

# The workload run simulates about 1.6 ms. On the final netlist of run r10 the simulator made 1.28 us a second, so the
# run needs about 21 minutes, and all four starts of it stopped at the 20-minute time-out. Twice the time-outs.
patience = 2

# The flow's build folder, which make sets with BUILD
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/taree.v"
odb = "$flow/final/taree.odb"
gds = "$flow/final/taree.gds"

# The macros' LEF and Liberty are the kit's; the kit's regfile models have other ports, so the project's models stand in.
[[macro]]
name = "fakeram7_256x256"
model = ["rtl/macros/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/macros/fakeregfile_32x46.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The scan data ports carry nothing in the functional mode. They take the output port's budget there, so that the chain heads and ends stay timed.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin and stitches the chains after placement"

# Lockup latches of the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "The stitching puts a DLLx1 lockup latch wherever a scan chain passes between clk and ring_clk. Each is open while the clock of the flop before it is low, so that shifting holds across the two trees."

# Clock-domain crossings of the ring node and the reset synchronizers

# Reset pins
# The shift mode needs no entry of its own, because sign-off does not search a mode that only shifts the chains.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_core.u_sync.stage_1_reg"]
modes = ["func"]
stages = 2
reason = "The core reset pin is asynchronous and reaches only the first flop of its synchronizer on clk. The second flop also masks cmp_ready and tbl_ready, and a third flop gives the internal reset."

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_reset_ring.u_sync.stage_1_reg"]
modes = ["func"]
stages = 2
reason = "The ring reset pin is asynchronous and reaches only the first flop of its synchronizer on ring_clk. The second flop also masks ring_in_ready, and a third flop gives the internal reset."

# Ring access handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request_reg", "u_ring.ack_reg"]
stages = 2
reason = "A ring register access is a four-phase handshake. The request goes from ring_clk to clk and the acknowledge back, each through a two-flop synchronizer."

# Core reset seen by the ring node
[[crossing]]
scheme = "synchroniser"
from = ["u_reset_core.stage_3_n_reg"]
to = ["u_ring.u_reset_sync.stage_1_reg"]
stages = 2
reason = "The core's internal reset is a level of at least 31 clk cycles, since rst_n is held low for at least 4 ring_clk periods (32 clk cycles). The ring node synchronizes it to ring_clk and refuses accesses while it is high."

# Access fields held under the handshake
[[crossing]]
scheme = "qualified"
from = ["u_ring.request_write_reg", "u_ring.request_address[*]_reg", "u_ring.request_data[*]_reg"]
to = ["u_ring.held_write_reg", "u_ring.held_address[*]_reg", "u_ring.held_data[*]_reg"]
reason = "The access fields are loaded on ring_clk as the request rises and stay unchanged until the acknowledge returns. The clk side captures them only after it sees the synchronized request."

[[crossing]]
scheme = "qualified"
from = ["u_ring.result[*]_reg"]
to = ["u_ring.slot_data[*][*]_reg"]
reason = "The read result is loaded on clk at the edge that raises the acknowledge and stays unchanged until the next request. The ring side takes it only after the acknowledge has passed two ring_clk flops, and the path is bounded at one clk period."

# Outline of version 2.0 at its RTL freeze: 2:1 at 50% starting utilization of the frozen netlist at
# RANKS_PER_CYCLE = 2, 342.36 x 171.18 um, derived in the floorplan document (Outline)
[[goal]]
figure = "die_area_um2"
max = 58606
