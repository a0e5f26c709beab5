# ============================================================================
# synth.tcl: Yosys synthesis of the chip to kit cells
# ============================================================================

yosys -import
source flow/config.tcl

set build_dir $::env(BUILD_DIR)
set rtl_files $::env(RTL_FILES)
set slow_libs $corner_lib(slow)
set cell_lib  [lindex $slow_libs 0]

set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}

# ----------------------------------------------------------------------------
# Read kit cells and RTL
# ----------------------------------------------------------------------------

foreach lib $slow_libs {
  read_liberty -lib $lib
}

read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $design_name {*}$rtl_files
hierarchy -check -top $design_name

# Supply and output pads have no loads inside the chip, and clock gates
# stay as the RTL instantiates them
setattr -set keep 1 t:sg13g2_IOPad*
setattr -set keep 1 t:$clock_gate_cell

# Register arrays are mapped to one flop word per element before
# memory_share can pack them into a single wide word, which would drop the
# element index from the flop names (router_addr[1][7] as router_addr[0][16])
yosys proc
memory_collect
memory_map

# The top Gray bit of each event FIFO pointer equals the binary one. The
# binary flops are marked so that the shared flop always takes the binary
# name, which the crossing list expects.
setattr -set keep 1 event_fifo*/w:*_binary %ci1 event_fifo*/t:\$*dff* %i

# ----------------------------------------------------------------------------
# Generic synthesis, hierarchy kept for the unit counts
# ----------------------------------------------------------------------------

synth -top $design_name -run :fine
synth -top $design_name -run fine:check

chformal -remove
delete t:\$print

# Name every flop after the register it holds, so equivalence can pair them
yosys rename -wire -suffix _reg t:\$_*DFF*
opt -purge

# ----------------------------------------------------------------------------
# Mapping to kit cells
# ----------------------------------------------------------------------------

dfflibmap -liberty $cell_lib {*}$dont_use_args
opt

setundef -zero

set constraint_file $build_dir/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell $abc_driver_cell"
puts $handle "set_load $abc_load_ff"
close $handle

# Area script: it maps for delay under -D and, on this kit, gives faster
# logic than the default script. Its buffers are removed at the floorplan.
set abc_script "+strash;dch;map,-B,0.9;topo;stime,-c;buffer,-c;upsize,-c;dnsize,-c"
abc -D $clock_period_ps -constr $constraint_file -liberty $cell_lib {*}$dont_use_args -script $abc_script

opt_clean -purge

# ----------------------------------------------------------------------------
# Unit counts, then one flat level
# ----------------------------------------------------------------------------

tee -q -o $build_dir/synth_stat.json stat -json -liberty $cell_lib

scratchpad -set flatten.separator /
flatten
splitnets
opt_clean -purge

# One tie cell of each kind here; placement gives every load its own
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf sg13g2_buf_1 A X

tee -o $build_dir/synth_check.rpt check -assert -mapped
tee -o $build_dir/synth_stat.rpt stat -liberty $cell_lib

write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v
