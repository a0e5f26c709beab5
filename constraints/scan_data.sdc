# ============================================================================
# scan_data.sdc: scan data pins across clocks in the functional modes
# ============================================================================

# scan_en is held at 0 in func and mbist, so every scan flop takes its D
# input and nothing reaches a flop through its scan data pin. Where such a
# path crosses clocks it is bounded like the other crossings and its hold,
# which no common clock edge relates, is not checked. Every chain starts on
# clk_sns registers, so the scan inputs on sns_data[7:0] cross no clock,
# and the crossings left are the lockup latches into the next domain.

# ----------------------------------------------------------------------------
# Lockup latches
# ----------------------------------------------------------------------------

# The latches exist once the chains are stitched, and each one sits where a
# chain changes clock, so its output always crosses
set lockup_latches [get_cells -quiet scan_lockup_*]
if {[llength $lockup_latches] > 0} {
  # Lockup latch into the next domain's scan data pin, unused in function
  set_max_delay 8.5 -ignore_clock_latency -from $lockup_latches
  # No common edge relates a lockup latch to the next domain
  set_false_path -hold -from $lockup_latches
}
