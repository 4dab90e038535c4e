include = "signoff/dpd_tile.limits.toml"
design = "design.json"

# A trial layout in another build folder is judged with -D layout=FOLDER
[vars]
layout = "build/dpd_tile"

[files]
synth = "$layout/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# Modes, main first

[[mode]]
name = "wideband"
sdc = ["constraints/wideband.sdc"]

[[mode]]
name = "narrowband"
sdc = ["constraints/narrowband.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Memories, with the project's overwrite models

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]

# Crossings

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.rate_n"]
reason = "the rate select is a core register, taken by a two-stage synchronizer in each leg of the core clock mux"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_clk_mux.enable_w_q", "u_core_clk_mux.enable_n_q", "u_core_clk_mux.closed_n_q"]
reason = "each functional leg opens only after it has synchronized the other leg's enable low, and under reset the clk_w leg also waits for the synchronized closed flag of the clk_n leg"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req_q", "u_apb.ack_q", "u_apb.busy_q", "u_apb.joined_q", "u_apb.confirm_q"]
reason = "four-phase request and acknowledge between pclk and the core clock, the core half's busy flag that keeps a new request back until the old one has run out, and the joined flag and its confirmation, by which the core half takes no request after its reset until the APB half has seen that reset"

[[crossing]]
scheme = "qualified"
from = ["u_apb.write_q", "u_apb.addr_q", "u_apb.wdata_q", "u_apb.strb_q"]
reason = "the APB access is held from before the request rises until the acknowledge is seen, and the core takes it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb.core_rdata_q"]
reason = "the core holds the read data while the acknowledge stands, and the APB side takes it on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["wideband", "narrowband"]
reason = "rst_n reaches only the first stage of the core reset synchronizer, which asserts and releases on the core clock, and two-stage synchronizers in the clock mux and the APB status; presetn asserts the APB reset synchronizer asynchronously and releases through its two stages, and the APB flops that it clears drive no memory"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "in shift the reset synchronizers run on scan_clk and are left out of the chains, so rst_n reaches only the first stage of the core synchronizer, which asserts and releases on the clock edge, and presetn the APB synchronizer, as in function"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "test_mode changes only while both rst_n and presetn are low, with pclk and scan_clk free to run; it falls only in a low phase of scan_clk that lasts two more clk_w cycles, and after it rises scan_clk waits one pclk cycle unless it has run three cycles with test_mode low since power-up or its last fall"

# Scan

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped after the floorplan and the chains are stitched after the first global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch holds the shift data for half a cycle where a chain passes from the core clock tree to the APB clock tree"

[[allow]]
what = "unread_input"
names = ["apb_pprot", "apb_paddr[0]", "apb_paddr[1]"]
reason = "the interface specification ignores the APB protection bits and the two low address bits"

[power]
workload = "test=workload"

# Hand-off views, committed and built from the final layout

[[rebuilt]]
committed = "views/dpd_tile.lef"
built = "build/handoff/dpd_tile.lef"

[[rebuilt]]
committed = "views/dpd_tile_*.lib"
built = "build/handoff/dpd_tile_*.lib"

[[rebuilt]]
committed = "views/dpd_tile_*.sdc"
built = "build/handoff/dpd_tile_*.sdc"

# Faults of this design

[[fault]]
name = "clock_mux_no_feedback"
build = "python3 tests/faults/clock_mux_no_feedback.py build/dpd_tile/final.v"
command = "make clock-switch-timed-switching"
says = "both legs open: the clk_w and clk_n gate outputs are high together"
needs = ["build/dpd_tile/final.v", "build/dpd_tile/final.odb", "build/dpd_tile/final.spef"]

[[fault]]
name = "crossing_one_stage"
build = "python3 tests/faults/crossing_one_stage.py build/dpd_tile/final.def"
fails = "crossings"
needs = ["build/dpd_tile/final.def"]

[[fault]]
name = "m7_band_wire"
build = "python3 tests/faults/m7_band_wire.py build/dpd_tile/final.def build/dpd_tile/routed.def"
command = "make flow-check"
says = "wires_in_m7_bands                  1 nets                   FAIL"
needs = ["build/dpd_tile/final.def", "build/dpd_tile/routed.def", "build/dpd_tile/placed.def"]

[[fault]]
patch = "tests/faults/accumulator_extra_register.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/actuator_index_off.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/apb_stale_ack.patch"
fails = "bench:run/test=scan_mode"
