# Synthesis with clock gates

# Read the canonical design
source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Map the clock gate wrapper to the kit's gate
# The wrapper's latch and AND are for simulation only. Its test enable is tied
# low here, like that of the gates that synthesis inserts below. The reader
# gives each instance a module of its own, so the types are renamed first.
if {[info exists ::env(CLOCK_GATE_MAP)]} {
  chtype -set clock_gate t:clock_gate*
  techmap -map $::env(CLOCK_GATE_MAP)
  hierarchy -top $::env(DESIGN_NAME)
}

# Map register arrays to flops before synth can widen them
# A widened array names its flops by word (column_choice[0][5] would hold the
# RTL's column_choice[1][2]), and the RTL comparison pairs registers by name.
# The yosys prefix is needed because Tcl's own proc hides the Yosys command.
yosys proc
memory -nowiden

# Synthesize with every module kept
# Cells then carry their module's name.
set synth_args [list {*}$::env(SYNTH_ARGS) -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -run :fine
keep_hierarchy
synth -flatten -run coarse:fine {*}$synth_args
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args

# Drop what the netlist can't hold
chformal -remove
delete t:\$print
opt -purge

# Gate clocks of enabled registers
# Tie the test enable low here, because scan_en is not visible inside the kept
# modules. The scan flop replacement moves it to scan_en.
clockgate -pos $::env(CLOCK_GATE_CELL) GATE:CLK:GCLK -tie_lo SCE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# Map latches and flip-flops
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

# Map logic
log_cmd abc {*}$abc_args

# Name registers after their outputs
# The yosys prefix is needed because Tcl's own rename hides the Yosys command.
splitnets
opt_clean -purge
yosys rename -wire -suffix _reg t:*__df* t:*__dl*

# Insert tie cells and pass-through buffers
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Report and check
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args -top $::env(DESIGN_NAME)
tee -q -o $::env(REPORTS_DIR)/synth_stat.json stat -json {*}$lib_args -top $::env(DESIGN_NAME)
check -assert -mapped

# Write the netlist
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
