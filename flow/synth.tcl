# Yosys synthesis of l1d to ASAP7 LVT at the slow corner
yosys -import

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports

# standard cells and macros, as black boxes
foreach lib $::env(SYNTH_LIBS) {
  read_liberty -lib $lib
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty -lib $lib
}

# RTL
read_slang -D SYNTHESIS --top $::env(DESIGN_NAME) --keep-hierarchy --ignore-assertions \
  {*}$::env(RTL_FILES)
hierarchy -check -top $::env(DESIGN_NAME)

# Register arrays to flops, ahead of the memory passes in synth. Those
# would fold a read address flop into the read port, leaving an unnamed copy
# of it (queue_slot, line_dirty), and widen the store buffer's arrays into a
# single word (mask[0][159]). Either breaks the register names the RTL check
# pairs by.
yosys proc
memory_collect
memory_map
opt_clean

# Coarse synthesis. The units run keeps every module so that the table
# shows where the cells are; the netlist run is flat. SAT-based sharing is
# left out because it stalled for minutes on the lookup's read ports.
set units [expr {$::env(SYNTH_UNITS) == 1}]
if {$units} {
  synth -top $::env(DESIGN_NAME) -noshare -run :fine
} else {
  synth -top $::env(DESIGN_NAME) -flatten -noshare -run :fine
}

# Prefix adders and plain gates, without the kit's full-adder cells
synth -top $::env(DESIGN_NAME) -noabc -extra-map +/choices/kogge-stone.v -run fine:check
opt -purge

# Keep register names for equivalence and scan
splitnets
yosys rename -wire {t:$_*DFF*}

# Flip-flops. Only flops with a scan twin are allowed, so that scan
# insertion can swap them in place.
set dont_use {}
foreach pattern $::env(SYNTH_DONT_USE) {
  lappend dont_use -dont_use $pattern
}
set liberty_args {}
foreach lib $::env(SYNTH_LIBS) {
  lappend liberty_args -liberty $lib
}
dfflibmap {*}$liberty_args {*}$dont_use
opt
setundef -zero

# Logic mapping against the core clock
set constraints $results/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $::env(SYNTH_DRIVER)"
puts $file "set_load $::env(SYNTH_LOAD_FF)"
close $file
abc {*}$liberty_args {*}$dont_use -constr $constraints -D $::env(SYNTH_CLOCK_PS)

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(SYNTH_TIEHI) -locell {*}$::env(SYNTH_TIELO)
opt_clean -purge

tee -o $reports/synth_check.txt check -assert -mapped
if {$units} {
  tee -o $reports/synth_units.txt stat {*}$liberty_args {*}[concat {*}[lmap lib $::env(MACRO_LIBS) {list -liberty $lib}]]
  write_verilog -noattr -noexpr -nohex -nodec $results/1_synth_units.v
} else {
  tee -o $reports/synth_stat.txt stat {*}$liberty_args {*}[concat {*}[lmap lib $::env(MACRO_LIBS) {list -liberty $lib}]]
  write_verilog -noattr -noexpr -nohex -nodec $results/1_synth.v
}
