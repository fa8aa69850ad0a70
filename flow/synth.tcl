# Taree synthesis
yosys -import

set build $::env(STAGE_DIR)
set libs $::env(LIBS_SS)
set dont_use {}
foreach pattern $::env(DONT_USE) {
  lappend dont_use -dont_use $pattern
}

# Read cells and macros as black boxes
foreach lib [concat $libs $::env(MACRO_LIBS)] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Read the RTL, with the clock gate wrapper replaced by the kit's gate cell
puts "synth: reading [llength $::env(RTL_FILES)] RTL files"
set slang_args [list --top $::env(DESIGN) -G RANKS_PER_CYCLE=$::env(RANKS_PER_CYCLE) \
  --ignore-assertions --blackboxed-module clock_gate]
read_slang {*}$slang_args {*}$::env(RTL_FILES)
read_verilog -overwrite $::env(CLOCK_GATE_MAP)
hierarchy -check -top $::env(DESIGN)

# Elaborate and flatten
puts "synth: elaborating $::env(DESIGN) with RANKS_PER_CYCLE $::env(RANKS_PER_CYCLE)"
synth -top $::env(DESIGN) -flatten -noabc -run :coarse
yosys proc
yosys flatten

# Map the register arrays to flops word by word before any memory pass
# Yosys takes an unpacked register array for a memory, and its memory passes would widen and merge the words (memory_share
# joined four packer entries to a word), so the flops would carry other names and bits than the RTL's registers. Mapped here,
# word k of array a becomes the register a[k], as it is in the RTL, and the memory passes of the coarse stage find nothing.
memory_collect
memory_map
opt_clean
synth -top $::env(DESIGN) -flatten -noabc -run coarse:fine
opt -purge

# Finish generic synthesis
synth -top $::env(DESIGN) -noabc -run fine:check
opt -purge

# Gate clocks by enable
# The gates go in after the fine stage, because only then does each flop carry its own enable, and a coarse register rarely has one.
clockgate -pos $::env(CLOCK_GATE_CELL) ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(CLOCK_GATE_MIN)
opt_clean

# Name each flop after its register
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}

# Map flops to cells that have a scan twin
dfflibmap -liberty $::env(FLOP_LIB) {*}$dont_use
opt

# Map logic for delay
puts "synth: mapping logic with abc"
setundef -zero
set constraints $build/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $::env(ABC_DRIVER)"
puts $handle "set_load $::env(ABC_LOAD_FF)"
close $handle
set liberty_args {}
foreach lib $libs {
  lappend liberty_args -liberty $lib
}
abc -script $::env(ABC_SCRIPT) {*}$liberty_args {*}$dont_use -constr $constraints -D $::env(SYNTH_PERIOD_PS)

# Clean up and tie constants
splitnets
opt_clean -purge
hilomap -hicell {*}$::env(TIE_HIGH) -locell {*}$::env(TIE_LOW)
insbuf -buf BUFx2_ASAP7_75t_$::env(PRIMARY_VT) A Y

# Report and write the netlist
tee -o $build/check.rpt check -mapped
foreach lib $::env(MACRO_LIBS) {
  lappend liberty_args -liberty $lib
}
tee -o $build/stat.rpt stat {*}$liberty_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $build/$::env(DESIGN).v
