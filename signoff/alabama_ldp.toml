# ============================================================================
# alabama_ldp.toml: sign-off configuration of the Alabama-LDP chip
# ============================================================================

include = "signoff/alabama_ldp.limits.toml"
design  = "design.json"

# The worse of the two virus runs sets the power; -D virus=NAME -D window=NAME
# measures the other, and -D virus=virus_readout -D window=init_clear the INIT
# clear at the start of that run. -D build=... points a run at another build
# folder.
[vars]
virus  = "virus_events"
window = "virus_events"
build  = "build/alabama_ldp"

[files]
synth = "$build/synth.v"
odb   = "$build/final.odb"
gds   = "$build/final.gds"

# ----------------------------------------------------------------------------
# Corners: pad Liberty beside the kit's cells and SRAMs
# ----------------------------------------------------------------------------

[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name    = "mbist"
sdc     = ["constraints/mbist.sdc"]
corners = ["slow_1p08V_125C", "fast_1p32V_m40C"]

[[mode]]
name    = "shift"
sdc     = ["constraints/shift.sdc"]
corners = ["slow_1p08V_125C", "fast_1p32V_m40C"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The bank model wraps the PDK's core and adds the stuck cell that the mbist
# run plants
[[macro]]
name  = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/bank_macro_model.sv",
         "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# ----------------------------------------------------------------------------
# Pads
# ----------------------------------------------------------------------------

[[timing.macro_pin]]
name   = ["u_pad_res_data_*/pad", "u_pad_res_sof/pad", "u_pad_res_valid/pad", "u_pad_apb_prdata_*/pad",
          "u_pad_apb_pready/pad", "u_pad_apb_pslverr/pad", "u_pad_irq/pad", "u_pad_mbist_done/pad",
          "u_pad_mbist_fail/pad"]
reason = "output pads drive the 10 pF board load, above their Liberty cap limit but inside their delay tables"

# The forwarded result clock leaves through the same output pad into the
# same board load, so its outside pin is a clock path that the SDC's 0.5 ns
# clock-path limit cannot hold: 3.748 ns of slew at the slow corner
[[timing.macro_pin]]
name   = ["u_pad_res_clk/pad"]
reason = "res_clk output pad drives the 10 pF board load, 3.748 ns of slew at the slow corner, inside its delay tables; no output pad of the kit reaches the 0.5 ns clock-path limit there"

# ----------------------------------------------------------------------------
# Power and IR drop
# ----------------------------------------------------------------------------

# Each window covers the virus phase of its run alone, from the bench's
# FIGURE lines, at the typical corner of the IR bar.
[power]
mode     = "func"
workload = "test=$virus"
from_ns  = "${window}_start_ns"
to_ns    = "${window}_end_ns"

# Feed points on the straps that join the core ring to the six VDD and six
# VSS pads, where each strap lands on its pad rail. Every pad of the ring
# carries both core rails and has straps, so a grid fed at all of them would
# hide the drop. The table is printed by flow/power_sources.py from the
# routed database.
[power.sources]
VDD = [
  ["TopMetal2",   313.00,  2492.00],   # u_pad_n_vdd_0
  ["TopMetal2",   838.00,  2492.00],   # u_pad_n_vdd_1
  ["TopMetal2",  1363.00,  2492.00],   # u_pad_n_vdd_2
  ["TopMetal2",  1888.00,  2492.00],   # u_pad_n_vdd_3
  ["TopMetal2",   208.00,   410.00],   # u_pad_w_vdd_0
  ["TopMetal2",   208.00,  2254.33],   # u_pad_w_vdd_1
]
VSS = [
  ["TopMetal1",   475.00,  2482.00],   # u_pad_n_vss_0
  ["TopMetal1",  1000.00,  2482.00],   # u_pad_n_vss_1
  ["TopMetal1",  1525.00,  2482.00],   # u_pad_n_vss_2
  ["TopMetal1",  2050.00,  2482.00],   # u_pad_n_vss_3
  ["TopMetal2",   218.00,   339.00],   # u_pad_w_vss_0
  ["TopMetal2",   218.00,  2341.50],   # u_pad_w_vss_1
]
# The pad ring's I/O supply, fed where each I/O supply pad's pin meets its
# bond pad at the outer edge of the cell; the pads draw no current that the
# analysis counts
IOVDD = [
  ["TopMetal2",  2970.50,   525.00],   # u_pad_e_iovdd_0
  ["TopMetal2",  2559.00,  2650.50],   # u_pad_n_iovdd_0
  ["TopMetal2",   350.00,    49.50],   # u_pad_s_iovdd_0
  ["TopMetal2",    49.50,   511.00],   # u_pad_w_iovdd_0
]
IOVSS = [
  ["TopMetal2",  2970.50,   359.00],   # u_pad_e_iovss_0
  ["TopMetal2",  2691.00,  2650.50],   # u_pad_n_iovss_0
  ["TopMetal2",   269.00,    49.50],   # u_pad_s_iovss_0
  ["TopMetal2",    49.50,   430.00],   # u_pad_w_iovss_0
]

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------

# The kit's extra rules take over an hour on a die of this size, and a
# release of over 10,000 cells leaves them out, so working runs do too
[decks]
extra_rules = false

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# One sg13g2_dllrq_1 wherever a scan chain passes from one clock to another,
# transparent while its clock is low, so that the next domain's first flop
# takes the bit half a cycle late
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "scan lockup latches, one wherever a chain changes clock"

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
stage  = "layout"
reason = "scan flops and chains are added by the flow after synthesis, and test mode only reroutes existing ports"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# The raw resets may clear only the reset synchronizers, so that no register
# of a domain takes an assertion that is not synchronized to its clock
[[crossing]]
scheme = "reset"
from   = ["rst_n", "apb_presetn"]
to     = ["u_core/u_rst_core/stage*", "u_core/u_rst_sns/stage*", "u_core/u_rst_res/stage*",
          "u_core/u_rst_apb/stage*"]
modes  = ["func", "mbist"]
reason = "board resets, asserted and released through the reset synchronizer of each domain"

[[crossing]]
scheme = "synchroniser"
from   = ["rst_n"]
to     = ["u_core/u_apb_slave/u_sync_alive/stage1*"]
modes  = ["func", "mbist"]
reason = "core reset as data of the APB side's core-alive synchronizer, which no reset clears"

[[crossing]]
scheme = "other"
from   = ["rst_n", "apb_presetn"]
modes  = ["shift"]
reason = "in test mode the tester drives both resets to every flop through the synchronizer bypass and holds them inactive while shifting"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core/u_event_fifo/wr_gray*", "u_core/u_event_fifo/wr_binary[3]*",
          "u_core/u_event_fifo/rd_gray*", "u_core/u_event_fifo/rd_binary[3]*"]
reason = "Gray-coded event FIFO pointers, whose top bit synthesis shares with the binary count"

[[crossing]]
scheme = "qualified"
from   = ["u_core/u_event_fifo/storage*"]
reason = "FIFO entries, read only behind the synchronized write pointer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core/u_apb_slave/req*", "u_core/u_apb_slave/ack*", "u_core/u_reg_file/irq_level*"]
reason = "APB level handshake and the interrupt level"

[[crossing]]
scheme = "qualified"
from   = ["u_core/u_apb_slave/held_*"]
reason = "APB held address, data and error, stable while the handshake crosses"

[[crossing]]
scheme = "synchroniser"
from   = ["mbist_start"]
reason = "board BIST start, edge-detected after its synchronizer"
