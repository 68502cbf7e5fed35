# Synthesis at the SS corner
yosys -import

set level $::env(LEVEL)
set build_dir build/$level
source flow/platform.tcl
source flow/$level.tcl

# Cells, SRAMs and partitions as black boxes
set ss_libs [corner_libs ss]
foreach lib [concat $ss_libs $sram_libs] {
    read_liberty -lib $lib
}
foreach file $blackbox_rtl {
    read_verilog -sv -lib $file
}

foreach file $rtl_files {
    read_verilog -sv $file
}
hierarchy -check -top $top

synth -top $top -flatten -noabc

# RTL assertions are for simulation only
chformal -remove
delete {t:$print}
opt_clean -purge

# Registers take the names of the wires they drive, so that the proofs
# and the scan swap find them
splitnets
yosys rename -wire {t:$_*DFF*}
yosys rename -wire {t:$_*DLATCH*}

# Flops and latches from the RVT library
set seq_rvt [lindex [lsearch -all -inline $ss_libs *SEQ_RVT*] 0]
set dont_use_args {}
foreach cell $dont_use_cells {
    lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $seq_rvt {*}$dont_use_args
opt

# Logic from every flavour, RVT first
setundef -zero
set liberty_args {}
foreach lib $ss_libs {
    lappend liberty_args -liberty $lib
}
set constraints $build_dir/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_R"
puts $file "set_load 3.9"
close $file
abc -D $clock_period {*}$liberty_args {*}$dont_use_args -constr $constraints

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_R A Y

check -assert -mapped
tee -o $build_dir/synth.stat stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v.tmp

# Cell count by type and flavour
set counts [dict create]
set file [open $build_dir/synth.v.tmp]
foreach line [split [read $file] "\n"] {
    if {[regexp {^\s+(\S+_ASAP7_75t_(R|L|SL))\s} $line -> cell]} {
        dict incr counts $cell
    }
}
close $file
set total 0
set flavours [dict create R 0 L 0 SL 0]
dict for {cell count} $counts {
    incr total $count
    regexp {_(R|L|SL)$} $cell -> tag
    dict incr flavours $tag $count
}
set slvt_share [expr {100.0 * [dict get $flavours SL] / max($total, 1)}]
set report [open $build_dir/synth.cells w]
puts $report [format "%-32s %8d" "standard cells" $total]
foreach tag $vt_tags name $vt_names {
    set count [dict get $flavours $tag]
    puts $report [format "%-32s %8d  %5.1f%%" $name $count [expr {100.0 * $count / max($total, 1)}]]
}
puts $report ""
foreach {cell count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
    puts $report [format "%-32s %8d" $cell $count]
}
close $report

# The specification allows SLVT on at most 32% of the cells
if {$slvt_share > 32.0} {
    error [format "SLVT share %.1f%% is over 32%%" $slvt_share]
}
file rename -force $build_dir/synth.v.tmp $build_dir/synth.v
