include = "signoff/typhoon_dpd.limits.toml"
design = "design.json"
patience = 4

# The database that [files] names; -D stage=5_route judges an earlier one,
# as for the power of a routed database before the ECO.
[vars]
stage = "6_final"

[files]
synth = "build/flow/results/asap7/typhoon_dpd/base/1_2_yosys.v"
odb = "build/flow/results/asap7/typhoon_dpd/base/$stage.odb"
gds = "build/flow/results/asap7/typhoon_dpd/base/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[mode]]
name = "wideband"
sdc = ["constraints/wideband.sdc"]

[[mode]]
name = "narrowband"
sdc = ["constraints/narrowband.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan
# test_mode is held with scan_en because it also reaches the SE pins of the
# clock gates that synthesis adds.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The flow swaps in the SDFH scan flops before placement and stitches the 16 chains before the clock tree. The RTL has the scan ports with scan_out tied low."

# Netlist structure
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "Byte address bits below the 32-bit register word, which the interface ignores."

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["wideband", "narrowband"]
reason = "Both resets assert asynchronously and are released by a reset_sync in the core, clk_orx and pclk domains. Their OR clears the clock mux's leg chains, the rate control's reset_sync and the core's stop_rst_n reset_sync, which clears dac_valid while the core clock is stopped."

# The reset synchronizers have no scan flop, so in shift mode they stay on
# their resets and run on scan_clk.
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "In shift mode the same reset synchronizers run on scan_clk, and no scan path bypasses them."

# Synchronizers
# Synthesis names each flop after one of the nets that it drives, mostly the
# top level's, so rate_select is u_rate_control.select, nb_on is the
# narrowband leg's second stage and the FIFO's write_gray goes by the d input
# of its sync_bit. The * takes the suffix of the mapped flop. The core-side
# chains are cleared by core_rst_n, the core's synchronous reset, which is not
# one of design.json's resets.
[[crossing]]
scheme = "synchroniser"
from = ["rate_select*", "u_clock_mux.wb_on*", "nb_on*"]
to = ["u_clock_mux.wb_stage_1*", "u_clock_mux.nb_stage_1*"]
gated_by = ["rate_select*"]
reason = "Each clock mux leg has a two-flop chain on its own PLL clock, which samples the pclk select gated by the other leg's enable. A leg therefore asks to turn on only once the other is off."

[[crossing]]
scheme = "synchroniser"
from = ["core_request*", "drain_request*", "rate_select*"]
gated_by = ["core_rst_n*"]
reason = "The register request, the drain request and the rate select are pclk levels, each taken into the core by its own sync_bit."

[[crossing]]
scheme = "synchroniser"
from = ["core_acknowledge*", "core_in_reset*", "drained*"]
reason = "The register acknowledge, the reset status and the drain status are core levels, each taken into pclk by its own sync_bit."

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_mux.wb_on*", "nb_on*"]
reason = "The leg enables are taken into pclk by the rate control's sync_bit for the leg status."

[[crossing]]
scheme = "synchroniser"
from = ["u_orx_fifo.g_sync*.u_sync.d*"]
gated_by = ["core_rst_n*"]
reason = "The feedback FIFO's Gray-coded write pointer goes from clk_orx into the core through one sync_bit a bit."

# Held data
[[crossing]]
scheme = "qualified"
from = ["core_write*", "core_address*", "core_wdata*"]
reason = "The request fields are held while core_request is high, and the core takes them on its synchronized request."

[[crossing]]
scheme = "qualified"
from = ["core_rdata*", "core_error*"]
reason = "The response is held from before the acknowledge rises until the next request, and the bridge takes it on its synchronized acknowledge."

[[crossing]]
scheme = "qualified"
from = ["u_orx_fifo.entries*"]
reason = "FIFO words are written on clk_orx and read by a pointer that follows the synchronized Gray write pointer, three core cycles after the write."

# Tester budgets in shift mode, which the specification leaves open: the tester
# drives the inputs and strobes the outputs half a scan period from the edge.
[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "ft_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "dac_*"
modes = ["shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "orx_*"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
