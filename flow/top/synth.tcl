# Top synthesis

yosys -import

set out $::env(TOP_DIR)
set reports $out/reports
file mkdir $reports

# Read Liberty at SS, LVT and RVT
set lib_args {}
foreach lib $::env(TOP_SYNTH_LIBS) {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
  lappend lib_args -liberty $lib
}

# Keep small cells and flops without a scan twin out, as in the tile
set dont_use {}
foreach pattern $::env(TOP_DONT_USE) {
  lappend dont_use -dont_use $pattern
}

# Read the RTL
set sources {}
set list [open $::env(TOP_FILES)]
foreach line [split [read $list] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
  # Kit cell models stay out, the Liberty cell stands instead
  if {[string match "tb/*" $line]} continue
  lappend sources $line
}
close $list

# Read the tile as a black box: it is hardened on its own, and only its ports are read here
read_slang --top grs_top --ignore-assertions --blackboxed-module grs_tile {*}$sources
setattr -unset init
hierarchy -check -top grs_top

# Check that every tile instance is there
set tiles [tee -q -s result.string select -list t:grs_tile]
puts "synth: [llength $tiles] tile instances"
if {[llength $tiles] != 8} {
  error "synth: expected 8 instances of grs_tile"
}

# Drop the tile's local parameters, which the black box carries as instance
# parameters that no netlist reader accepts
set dump [tee -q -s result.string dump t:grs_tile]
foreach {match name} [regexp -all -inline {parameter \\(\S+)} $dump] {
  setparam -unset $name t:grs_tile
}

# Elaborate and flatten
synth -top grs_top -flatten -run :coarse
yosys proc
flatten

# Keep every register. The band's reset, frame and configuration stages are
# equal copies by design, one per tile or half band, and would otherwise be
# merged into one flop that drives the whole die.
setattr -set keep 1 {t:$dff}

# Generic synthesis
synth -top grs_top -flatten -run coarse:
opt -purge

# Name registers after the RTL signals that they hold. Named only by their
# output nets, the registers behind port and repair buffers lost their match
# with the RTL in sign-off's comparison.
yosys rename -wire -suffix _reg {t:$_*DFF*}

# Map registers to DFFHQNx1
dfflibmap -liberty $::env(TOP_DFF_LIB) {*}$dont_use
opt

# Map logic for delay at the core period of the func mode
setundef -zero
set sdc [open $::env(TOP_SDC)]
regexp {set core_period ([0-9.]+)} [read $sdc] -> period
close $sdc
set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_R"
puts $file "set_load 3.898"
close $file
abc {*}$lib_args {*}$dont_use -constr $constraints -D $period
splitnets
opt_clean -purge

# Tie cells and buffers on feed-through wires
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# Reports
tee -o $reports/synth_check.txt check
tee -o $reports/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -noexpr -noattr -nohex -nodec $out/1_synth.v
