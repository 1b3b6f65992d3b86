# ============================================================================
# synth.tcl : Yosys synthesis with enable clock gates
# ============================================================================

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

set synth_args [concat [env_var_or_empty SYNTH_ARGS] \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]

# ---------------------------------------------------------------- coarse

# Per-channel arrays become word registers here, before the coarse memory
# pass would merge sixteen words into one wide row. The wide rows renamed the
# CRC state (bit_count_q[1][0] held channel 16), so the registers no longer
# matched their RTL names in the equivalence check.
yosys proc
yosys memory -nowiden
synth -run :fine
keep_hierarchy
synth -flatten -run coarse:fine {*}$synth_args

# The symbol accumulator's adder is mapped as a module of its own. ABC maps
# each module to its best arrival and then recovers area on every path up to
# that module's deepest one (about 10 ns at ss_100C_1v60 in the symbol unit),
# which turned the 39-bit Kogge-Stone adder into maj3 chains of the same
# depth. Mapped on its own, the adder takes its own best depth; it is
# flattened back into the symbol unit after mapping.
setattr -set submod {"accumulator_adder"} \
  {*/w:acc_sum} %ci1:+\$dff\[Q\] %x:+\$dff\[D\] %ci1 t:\$alu %i
select -assert-count 2 a:submod
submod

json -o $::env(RESULTS_DIR)/mem.json
exec -- $::env(PYTHON_EXE) $::env(SCRIPTS_DIR)/mem_dump.py \
  --max-bits $::env(SYNTH_MEMORY_MAX_BITS) $::env(RESULTS_DIR)/mem.json

# ---------------------------------------------------------------- fine

synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args
chformal -remove
delete t:\$print
yosys rename -wire
opt -purge

if { [env_var_exists_and_non_empty ADDER_MAP_FILE] } {
  extract_fa
  techmap -map $::env(ADDER_MAP_FILE)
  techmap
  opt -fast -purge
}
techmap -map $::env(LATCH_MAP_FILE)

# ---------------------------------------------------------------- enable clock gates

# Each group of enabled registers gets its own gate behind the root gates.
# The submodules have no test_mode port, so the gate's test enable (SCE) is
# tied low here and moved onto test_mode by the scan step at the floorplan.
clockgate -pos $::env(NSD_GATE_CELL) GATE:CLK:GCLK -tie_lo SCE \
  -min_net_size $::env(NSD_GATE_MIN_FLOPS)
yosys rename -enumerate -pattern enable_gate_% t:$::env(NSD_GATE_CELL)

# ---------------------------------------------------------------- mapping

dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
log_cmd abc {*}$abc_args
select -assert-count 2 t:*accumulator_adder
flatten
select -assert-none t:*accumulator_adder
splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# ---------------------------------------------------------------- reports

tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
