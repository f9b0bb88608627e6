# Foraker-FEC sign-off configuration, following the implementation

include = "signoff/foraker_fec.limits.toml"
design  = "design.json"
patience = 3

[vars]
layout = "build/pnr/final"

[files]
synth = "build/synth/foraker_fec.v"
odb   = "$layout.odb"
gds   = "$layout.gds"

# Macros with the project's simulation models

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# Scan stitched after placement

[[inserted]]
hold   = { scan_en = 0, "*clock_gate_*/SE" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement, and the RTL ties scan_out to zero; the test enables of the clock gates that synthesis infers are joined to test_mode at placement, and are held inactive here as in functional mode"

# Directed runs of the bench beyond the twelve of the design description,
# for coverage and mutants

[[extra_bench]]
top       = "foraker_fec_tb"
files     = ["tb/fec_reference_pkg.sv", "tb/foraker_fec_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=reply_hold", "+test=pma_short_reset"]

# Faults the testbench must catch

[[fault]]
patch = "tests/cases/tb_flipped_egress_bit.patch"
fails = "bench:run/test=workload"

# Modes

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# Port budgets in shift mode and on the scan ports, in the specification's terms

[[timing.port]]
name      = "ingress_ready"
modes     = ["shift"]
output_ns = [0.0, 0.4]

[[timing.port]]
name     = "ingress_*"
modes    = ["shift"]
input_ns = [0.0, 0.4]

[[timing.port]]
name      = "egress_*"
modes     = ["shift"]
output_ns = [0.0, 0.62]

[[timing.port]]
name       = "scan_*"
input_pct  = [0, 40]
output_pct = [0, 40]

# Clock-domain crossings

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "pma_rst_n"]
to     = ["reset_ctrl.core_request", "reset_ctrl.pma_request", "reset_ctrl.pma_pin_request"]
reason = "each flush request flop samples its own domain's raw reset pin, so the flush starts one clock after the pin falls; the pin is held for at least two edges, so a request caught metastable settles at the next edge, and the request reaches the far domain only through a synchronizer; pma_pin_request samples pma_rst_n on core_clk, which a pulse over two pma_clk edges (over 1.286 ns) meets cleanly at one core edge at least, and holds the core-side flush until the pma request has crossed, so a metastable first sample only moves the flush by one cycle"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["core_rst_n", "pma_rst_n"]
reason = "outside reset pins, asserted asynchronously; flops see them only through two-stage synchronizers, the ports are gated by them directly"

[[crossing]]
scheme = "synchroniser"
from   = ["reset_ctrl.core_request", "reset_ctrl.pma_request", "reset_ctrl.core_request_sync.q", "reset_ctrl.pma_request_sync.q"]
reason = "flush requests and their echoes, single bits held until acknowledged"

[[crossing]]
scheme = "synchroniser"
from   = ["egress_fifo.write_gray", "egress_fifo.read_gray"]
gated_by = ["reset_ctrl.core_request", "reset_ctrl.pma_request", "reset_ctrl.pma_pin_request", "reset_ctrl.core_ack_sync.q", "reset_ctrl.pma_ack_sync.q", "reset_ctrl.core_request_sync.q", "reset_ctrl.pma_request_sync.q", "reset_ctrl.core_reset_sync.stage2", "reset_ctrl.pma_reset_sync.stage2"]
reason = "egress FIFO pointers, Gray coded and frozen while the far side is not flushed; each pointer synchronizer is cleared by its own side's flush"

[[crossing]]
scheme = "qualified"
from   = ["egress_fifo.entry_data", "egress_fifo.entry_reply", "egress_fifo.entry_start"]
reason = "FIFO entries, read only behind the synchronized write pointer, which moves after the entry is written"

# Registers that synthesis removed or merged into an equal register

[[retimed]]
registers = ["encoder.ingress.last_word[0]"]
reason    = "bit 0 of the last word index 2L - 1 is always 1 once written, and the register has no reset, so synthesis ties it to 1 and no netlist register partners it"

[[retimed]]
registers = ["encoder.ingress.last_block[0]", "encoder.ingress.last_block[1]", "encoder.ingress.last_block[2]", "encoder.ingress.last_block[3]", "encoder.ingress.last_block[4]", "encoder.ingress.last_word[7]", "encoder.ingress.odd_length"]
reason    = "the three registers load together from one word length L: last_word = 2L - 1 and last_block = (L - 1) >> 1, so last_block[0] to [4] equal last_word[2] to [6], last_word[7] equals last_block[5], and odd_length (L[0]) is the inverse of last_word[1]; synthesis keeps one register of each equal pair"

[[retimed]]
registers = ["buffer.head_id", "buffer.info_next_id", "buffer.reply_head"]
reason    = "in the synthesized netlist each bit of these registers has a second flip-flop on the same D net with no name of its own (buffer._7255_ to _7262_), which no RTL register partners"

[[retimed]]
registers = ["egress_fifo.write_binary[3]", "egress_fifo.read_binary[3]"]
reason    = "the top bit of each binary pointer equals the top bit of its Gray code, both loaded from the same next count, so synthesis keeps write_gray[3] and read_gray[3] alone"

[[retimed]]
registers = ["encoder.g_lane[0].lane.bank.g_macro[0].ram.write_address[4]", "encoder.g_lane[1].lane.bank.g_macro[0].ram.write_address[4]"]
reason    = "each lane's u3_address[4] (named here by its alias at the first accumulator macro's write address) holds u2_slot one cycle late, as u3_slot does, so synthesis keeps u3_slot alone"
