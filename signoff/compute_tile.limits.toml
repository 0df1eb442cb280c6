# compute_tile limits from its specification (times in ns, loads in fF)
kind = "block"
kit = "asap7"

# corners
[[corner]]
name = "SS"

[[corner]]
name = "TT"

[[corner]]
name = "FF"

# modes
# The DMA-side clock comes from the dma_clk pin in func and from the core
# clock divided by two in div.
[[mode]]
name = "func"
sdc = ["tests/cases/compute_tile/sdc/func.sdc"]

[[mode]]
name = "div"
sdc = ["tests/cases/compute_tile/sdc/div.sdc"]

# timing
# The result store drives res_data straight to the partner, so that path is
# bounded by the DMA-side period (1.48 ns in div) and not by the shorter
# pointer bound.
[timing]
max_slew_ns = 0.160
max_delay_ns = 1.480

# clocks
[[timing.clock]]
name = ["core_clk"]
period_ns = 0.740

[[timing.clock]]
name = ["dma_clk"]
modes = ["func"]
period_ns = 0.708

[[timing.clock]]
name = ["dma_div"]
modes = ["div"]
period_ns = 1.480

[[timing.clock]]
name = ["dma_fwd"]
modes = ["func"]
period_ns = 0.708

[[timing.clock]]
name = ["dma_fwd"]
modes = ["div"]
period_ns = 1.480

[[timing.clock]]
name = "*"
uncertainty_ns = [0.005, 0.020]

# ports
# In div the partner holds its outputs for a tenth of the period after
# dma_clk_out, so an input's -min may reach 10%.
[[timing.port]]
name = "*"
input_pct = [10, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "dma_rst_n"]
reason = "either reset pin clears both sides and is released through a two-stage reset synchroniser in each domain"

# A pointer's top Gray bit equals its top binary bit, and synthesis keeps one
# register for both under either name, so the pointers are named by side.
[[crossing]]
scheme = "synchroniser"
from = ["u_cmd_fifo.wr_*", "u_cmd_fifo.rd_*", "u_res_fifo.wr_*", "u_res_fifo.rd_*"]
reason = "Gray-coded FIFO pointers, each bit through two stages in the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_cmd_fifo.store", "u_res_fifo.store"]
reason = "FIFO words are read only once the synchronised write pointer shows them written"

# power
[power]
mode = "func"
corner = "FF"
