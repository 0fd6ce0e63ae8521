# the final layout, or an earlier one for checks on the way
[vars]
layout = "6_final"

[files]
synth = "build/fmt_port/synth.v"
def = "build/fmt_port/$layout.def"
gds = "build/fmt_port/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# the vector memories of the top, which the bench instantiates around the partition
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# power over the workload run's window of sustained traffic on every port,
# which the bench measures and prints, so that the figure is full load
[power]
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"

# the partition alone at its own ports
[[extra_bench]]
top = "fmt_port_tb"
files = ["model/squilla_model.sv", "tb/fmt_port_tb.sv"]
plusargs = [
  "+test=registers +seed=1",
  "+test=traffic +seed=2",
  "+test=mode128 +seed=3 +port_ns=10",
  "+test=stop +seed=4",
  "+test=stop128 +seed=5",
  "+test=stop +seed=10 +port_ns=10",
  "+test=stop128 +seed=11 +port_ns=10",
  "+test=resets +seed=6 +verilator+rand+reset+2 +verilator+seed+6",
  "+test=testmode +seed=7",
  "+test=underrun +seed=8",
  "+test=underrun128 +seed=9",
  "+test=tablerun +seed=12",
]

# inputs that the partition never reads
[[allow]]
what = "unread_input"
names = [
  "cfg_addr[0]",
  "cfg_addr[1]",
  "cfg_strb[2]",
  "cfg_strb[3]",
  "link_data[8]",
  "link_data[9]",
  "link_data[10]",
  "link_data[11]",
  "link_data[12]",
  "link_data[13]",
  "link_data[14]",
  "link_data[15]",
  "link_data[24]",
  "link_data[25]",
  "link_data[26]",
  "link_data[27]",
  "link_data[28]",
  "link_data[29]",
  "link_data[30]",
  "link_data[31]",
  "link_data[40]",
  "link_data[41]",
  "link_data[42]",
  "link_data[43]",
  "link_data[44]",
  "link_data[45]",
  "link_data[46]",
  "link_data[47]",
  "link_data[56]",
  "link_data[57]",
  "link_data[58]",
  "link_data[59]",
  "link_data[60]",
  "link_data[61]",
  "link_data[62]",
  "link_data[63]",
]
reason = "bits 15:8 of each lane field are reserved and ignored, the partition's registers are whole 32-bit words so the two low byte-address bits are unused, and no partition register has a field above bit 15, so strobes 3 and 2 select nothing"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "mux-D scan flops replace the flops after the floorplan and are stitched by location after the first global placement"

# clocks and static inputs from the top
[[timing.port]]
name = "core_clk"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "port_clk"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "rst_n"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_en"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "test_mode"
driver = "sg13g2_buf_4"

# scan chains, from the top's arrivals on T10 (the specification's partition budgets)
[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 5.8]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 5.1]
load_ff = 10

# credit link and configuration requests, registered at both ends on core_clk
[[timing.port]]
name = "link_*"
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]
driver = "sg13g2_buf_4"
load_ff = 10

# serializer data and masks, the top's 3.5 ns and its 0.5 ns of clock input and output buffer, from the clock at this pin
[[timing.port]]
name = "ser_*"
output_ns = [0.0, 4.0]
load_ff = 10
against = "pin"

# crossings between core_clk and port_clk, and the asynchronous reset
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n", "u_cfg.port_reset", "u_cfg.stop_reset"]
reason = "rst_n and the port resets that the stop detector and SOFT_RESET assert in the core band clear their domains at once and are released through a two-stage reset_sync in each domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.wr_gray", "u_fifo.rd_gray"]
reason = "Gray-coded FIFO pointers, of which one bit changes per write or read, each into a two-flop synchronizer of the other side"

[[crossing]]
scheme = "synchroniser"
from = ["u_link_rx.vectors_waiting"]
reason = "wake request of the port root gate, a level that stays high while vectors wait, synchronized on the ungated port clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.cross_req", "u_cfg.cross_ack", "u_cfg.quiesce", "u_cfg.quiesce_ack"]
reason = "four-phase handshakes of configuration requests and of the soft reset, each level held until the other side's synchronized answer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.port_toggle"]
reason = "stop detector: a toggle register on the ungated port clock watched by a two-flop synchronizer in the core band"

[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.underrun"]
to = ["u_cfg.u_underrun_sync.stage1"]
reason = "underrun flag of the last run, a level on the port clock that changes at most once a run, read on the ungated core clock through a two-flop sync_bit"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.port_alive"]
reason = "release of the port domain's reset, synchronized back into the core band before link_up rises"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.g_entry[*].word"]
reason = "FIFO entries, written before the write pointer moves and read only once the synchronized pointer shows them"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.cross_addr", "u_cfg.cross_write", "u_cfg.cross_data", "u_cfg.cross_strb"]
reason = "configuration request fields, held from before the request rises until its acknowledge and taken on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.cross_rdata", "u_cfg.cross_err"]
reason = "read data and the refusal of a table access that found no table cycle, held from before the acknowledge rises until the request falls and taken on the synchronized acknowledge"

# the project's own layout rules, beside the kit's deck
[decks]
own = ["signoff/rules/topmetal2.drc"]
