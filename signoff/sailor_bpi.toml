# Sign-off configuration of SAILOR-BPI, the flat block sailor_bpi
include = "signoff/sailor_bpi.limits.toml"
design = "design.json"

# The files of the flow's build. Another build is judged with -D synth=...
# -D results=... -D def=...
[vars]
synth = "build/flow/base/synth/sailor_bpi.v"
results = "build/flow/base/layout/results/ihp-sg13g2/sailor_bpi/base"
def = "build/flow/base/layout/results/ihp-sg13g2/sailor_bpi/base/6_final.def"

[files]
synth = "$synth"
def = "$def"
gds = "$results/6_final.gds"

# SRAMs: ten 256x64 in the context store, two 512x64 in the key table and two
# in the quarantine
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The kit's extra rules are left out of DRC, as at a release over 10,000
# cells, because they take over an hour on this die
[decks]
extra_rules = false

# Modes
[[mode]]
name = "func"
sdc = ["constraints/sailor_bpi.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sailor_bpi.sdc"]

# Crossings of the ingress FIFO
[[crossing]]
scheme = "synchroniser"
from = ["u_ing_fifo.write_gray", "u_ing_fifo.read_gray_low", "u_ing_fifo.read_binary[4]"]
to = ["u_ing_fifo.u_write_pointer_sync.stage1", "u_ing_fifo.u_read_pointer_sync.stage1"]
gated_by = ["u_ing_fifo.u_read_request_sync.stage2", "u_ing_fifo.u_read_answer_sync.stage2", "u_ing_fifo.write_request",
            "u_ing_fifo.u_write_request_sync.stage2", "u_ing_fifo.u_write_answer_sync.stage2", "u_ing_fifo.read_request",
            "u_ing_fifo.read_answer", "u_ing_fifo.cut_given", "u_ing_fifo.cut_waiting", "u_ing_fifo.drop_checked",
            "u_ing_fifo.drop_open", "u_parser.offset"]
reason = "Gray-coded FIFO pointers (the read count's top bit is its binary count's own) change one bit a step into a two-flop synchronizer of the far clock; the synchronizer's clear comes from the reset handshake of its own side, and on the read side waits, in its own clock, while the parser finishes a begun beat (its byte offset) and takes a cut burst's first beat"

[[crossing]]
scheme = "synchroniser"
from = ["u_ing_fifo.write_request", "u_ing_fifo.write_answer", "u_ing_fifo.read_request", "u_ing_fifo.read_answer"]
reason = "reset handshake of the FIFO, levels that are held until the far side answers through its own synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ing_fifo.storage*"]
reason = "FIFO words written on ing_clk, read by the core only once the synchronized write pointer shows them written; at an ingress clear the core reads the first and last bits of the words between the read pointer and the synchronized write pointer, and then reads the first beat of a burst cut at the pins at its head, with the write side stopped by the reset handshake until the core answers"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ing_rst_n"]
modes = ["func"]
reason = "each reset pin is asserted asynchronously and released through the two-flop reset_sync of its own clock"

[[crossing]]
scheme = "other"
from = ["rst_n", "ing_rst_n"]
modes = ["shift"]
reason = "scan_mode routes each reset pin past its synchronizer straight to the flops of its own clock, as the tester drives it"

# Scan, stitched by the layout flow
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps every flip-flop for a scan flop and stitches 16 chains; the RTL ties the scan outputs low"

# SRAM outputs. The Liberty gives A_DOUT a max_capacitance of 6.4e-14 in a
# library whose unit is the picofarad, which no wire meets. The delay tables
# reach 0.064 pF, so that is the figure meant, and the pins are held to the
# tables' range.
[[timing.macro_pin]]
name = ["u_ctx_store.u_bank*_ram*.u_macro/A_DOUT*", "u_key_table.u_ram*.u_macro/A_DOUT*", "u_quarantine.u_ram*.u_macro/A_DOUT*"]
reason = "the Liberty's max_capacitance on A_DOUT is 6.4e-14 pF, a farad figure written in a picofarad library; the delay tables reach 0.064 pF"
